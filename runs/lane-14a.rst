Run lane-14a
============

First try at the top's M4.W.3 markers, at their source in the lane. The
lane's M4 to M5 supply vias on its frame macros' 96 nm pins drew 96 nm M4
landings, an even multiple of the M4 width, which the deck flags wherever
the macro itself is not drawn, as inside the lane in the top's GDS. This run
added a 120 nm M4 landing of the same net over each of the 3,080 vias. The
landing reached 12 nm past the pin on each side, into the macro's M4
obstruction, and the router read 15,400 markers (Rect Only on M4 at each
landing's corners). Timing was met (func SS +2.2 ps, FF hold +1.6 ps).
Run lane-14 replaces the landing with a via of its own.

State ``c58682413c40959c``, outline 220.752 x 136.000 um, 94587 cells of 14736.9 um2, utilization 0.649, final overflow 0.0970. Slacks are at the slow corner in ps, with placement parasitics and ideal clocks.

.. list-table::
   :header-rows: 1

   * - stage
     - mode
     - setup WNS
     - setup TNS
     - hold WNS
   * - 3_3_place_gp
     - func
     - -99.3
     - -4889.5
     - -6.9
   * - 3_3_place_gp
     - capture
     - -99.3
     - -4889.5
     - -6.9
   * - 3_3_place_gp
     - mbist
     - -99.3
     - -4889.5
     - -6.9
   * - 3_3_place_gp
     - shift
     - 1191.4
     - 0.0
     - -6.9
   * - 3_place
     - func
     - 2.4
     - 0.0
     - -6.8
   * - 3_place
     - capture
     - 2.4
     - 0.0
     - -6.8
   * - 3_place
     - mbist
     - 2.4
     - 0.0
     - -6.8
   * - 3_place
     - shift
     - 1194.8
     - 0.0
     - -6.8

Worst paths, global placement, before repair
--------------------------------------------

.. list-table::
   :header-rows: 1

   * - mode
     - slack
     - start
     - end
     - cells on the way
   * - func
     - -99.3
     - ``g_column[0].u_column.g_offset[5].u_count.quad_count[2][3]$_DFF_P_``
     - ``g_column[0].u_column.g_offset[5].u_count.count[6]$_DFF_P_``
     - FAx1_ASAP7_75t_R INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_R INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_R INVxp67_ASAP7_75t_L FAx1_ASAP7_75t_R
   * - func
     - -80.2
     - ``g_column[0].u_column.g_offset[5].u_count.quad_count[2][3]$_DFF_P_``
     - ``g_column[0].u_column.g_offset[5].u_count.count[7]$_DFF_P_``
     - FAx1_ASAP7_75t_R INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_R INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_R INVxp67_ASAP7_75t_L FAx1_ASAP7_75t_R
   * - func
     - -61.3
     - ``u_carrier.u_derotator.rotation[0].u_multiplier.product[3].u_partial.saved_sum[7]$_DFF_P_``
     - ``u_carrier.u_derotator.rotation[0].u_multiplier.out_imaginary[7]$_DFF_P_``
     - INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_L FAx1_ASAP7_75t_R INVxp67_ASAP7_75t_L FAx1_ASAP7_75t_R FAx1_ASAP7_75t_L FAx1_ASAP7_75t_R INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_R INVxp67_ASAP7_75t_SL FAx1_ASAP7_75t_R INVxp67_ASAP7_75t_SL FAx1_ASAP7_75t_R XNOR2x1_ASAP7_75t_R
   * - capture
     - -99.3
     - ``g_column[0].u_column.g_offset[5].u_count.quad_count[2][3]$_DFF_P_``
     - ``g_column[0].u_column.g_offset[5].u_count.count[6]$_DFF_P_``
     - FAx1_ASAP7_75t_R INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_R INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_R INVxp67_ASAP7_75t_L FAx1_ASAP7_75t_R
   * - capture
     - -80.2
     - ``g_column[0].u_column.g_offset[5].u_count.quad_count[2][3]$_DFF_P_``
     - ``g_column[0].u_column.g_offset[5].u_count.count[7]$_DFF_P_``
     - FAx1_ASAP7_75t_R INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_R INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_R INVxp67_ASAP7_75t_L FAx1_ASAP7_75t_R
   * - capture
     - -61.3
     - ``u_carrier.u_derotator.rotation[0].u_multiplier.product[3].u_partial.saved_sum[7]$_DFF_P_``
     - ``u_carrier.u_derotator.rotation[0].u_multiplier.out_imaginary[7]$_DFF_P_``
     - INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_L FAx1_ASAP7_75t_R INVxp67_ASAP7_75t_L FAx1_ASAP7_75t_R FAx1_ASAP7_75t_L FAx1_ASAP7_75t_R INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_R INVxp67_ASAP7_75t_SL FAx1_ASAP7_75t_R INVxp67_ASAP7_75t_SL FAx1_ASAP7_75t_R XNOR2x1_ASAP7_75t_R
   * - mbist
     - -99.3
     - ``g_column[0].u_column.g_offset[5].u_count.quad_count[2][3]$_DFF_P_``
     - ``g_column[0].u_column.g_offset[5].u_count.count[6]$_DFF_P_``
     - FAx1_ASAP7_75t_R INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_R INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_R INVxp67_ASAP7_75t_L FAx1_ASAP7_75t_R
   * - mbist
     - -80.2
     - ``g_column[0].u_column.g_offset[5].u_count.quad_count[2][3]$_DFF_P_``
     - ``g_column[0].u_column.g_offset[5].u_count.count[7]$_DFF_P_``
     - FAx1_ASAP7_75t_R INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_R INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_R INVxp67_ASAP7_75t_L FAx1_ASAP7_75t_R
   * - mbist
     - -61.3
     - ``u_carrier.u_derotator.rotation[0].u_multiplier.product[3].u_partial.saved_sum[7]$_DFF_P_``
     - ``u_carrier.u_derotator.rotation[0].u_multiplier.out_imaginary[7]$_DFF_P_``
     - INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_L FAx1_ASAP7_75t_R INVxp67_ASAP7_75t_L FAx1_ASAP7_75t_R FAx1_ASAP7_75t_L FAx1_ASAP7_75t_R INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_R INVxp67_ASAP7_75t_SL FAx1_ASAP7_75t_R INVxp67_ASAP7_75t_SL FAx1_ASAP7_75t_R XNOR2x1_ASAP7_75t_R

Worst paths, placed and repaired
--------------------------------

.. list-table::
   :header-rows: 1

   * - mode
     - slack
     - start
     - end
     - cells on the way
   * - func
     - 2.4
     - ``u_carrier.u_freq_estimator.differential[3].u_multiplier.product[2].u_partial.saved_sum[0]$_DFF_P_``
     - ``u_carrier.u_freq_estimator.differential[3].u_multiplier.out_imaginary[12]$_DFF_P_``
     - INVx1_ASAP7_75t_L NOR2xp67_ASAP7_75t_L FAx1_ASAP7_75t_R INVx1_ASAP7_75t_L FAx1_ASAP7_75t_R INVx1_ASAP7_75t_SL OA331x1_ASAP7_75t_SL FAx1_ASAP7_75t_L FAx1_ASAP7_75t_R INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_R INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_R INVx2_ASAP7_75t_SL MAJx2_ASAP7_75t_SL FAx1_ASAP7_75t_R INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_L
   * - func
     - 4.8
     - ``u_carrier.u_freq_estimator.differential[3].u_multiplier.product[2].u_partial.saved_sum[0]$_DFF_P_``
     - ``u_carrier.u_freq_estimator.differential[3].u_multiplier.out_imaginary[13]$_DFF_P_``
     - INVx1_ASAP7_75t_L NOR2xp67_ASAP7_75t_L FAx1_ASAP7_75t_R INVx1_ASAP7_75t_L FAx1_ASAP7_75t_R INVx1_ASAP7_75t_SL OA331x1_ASAP7_75t_SL FAx1_ASAP7_75t_L FAx1_ASAP7_75t_R INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_R INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_R INVx2_ASAP7_75t_SL MAJx2_ASAP7_75t_SL FAx1_ASAP7_75t_R INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_L XOR2x2_ASAP7_75t_SL
   * - func
     - 4.8
     - ``u_carrier.u_phase_estimator.rotation[15].u_multiplier.product[0].u_partial.saved_sum[4]$_DFF_P_``
     - ``u_carrier.u_phase_estimator.rotation[15].u_multiplier.out_real[6]$_DFF_P_``
     - OR2x2_ASAP7_75t_L INVx1_ASAP7_75t_R AO221x1_ASAP7_75t_L OA332x1_ASAP7_75t_R INVx1_ASAP7_75t_L AND2x2_ASAP7_75t_L MAJx2_ASAP7_75t_L FAx1_ASAP7_75t_R INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_R INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_R INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_R INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_L XNOR2x2_ASAP7_75t_SL
   * - capture
     - 2.4
     - ``u_carrier.u_freq_estimator.differential[3].u_multiplier.product[2].u_partial.saved_sum[0]$_DFF_P_``
     - ``u_carrier.u_freq_estimator.differential[3].u_multiplier.out_imaginary[12]$_DFF_P_``
     - INVx1_ASAP7_75t_L NOR2xp67_ASAP7_75t_L FAx1_ASAP7_75t_R INVx1_ASAP7_75t_L FAx1_ASAP7_75t_R INVx1_ASAP7_75t_SL OA331x1_ASAP7_75t_SL FAx1_ASAP7_75t_L FAx1_ASAP7_75t_R INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_R INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_R INVx2_ASAP7_75t_SL MAJx2_ASAP7_75t_SL FAx1_ASAP7_75t_R INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_L
   * - capture
     - 4.8
     - ``u_carrier.u_freq_estimator.differential[3].u_multiplier.product[2].u_partial.saved_sum[0]$_DFF_P_``
     - ``u_carrier.u_freq_estimator.differential[3].u_multiplier.out_imaginary[13]$_DFF_P_``
     - INVx1_ASAP7_75t_L NOR2xp67_ASAP7_75t_L FAx1_ASAP7_75t_R INVx1_ASAP7_75t_L FAx1_ASAP7_75t_R INVx1_ASAP7_75t_SL OA331x1_ASAP7_75t_SL FAx1_ASAP7_75t_L FAx1_ASAP7_75t_R INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_R INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_R INVx2_ASAP7_75t_SL MAJx2_ASAP7_75t_SL FAx1_ASAP7_75t_R INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_L XOR2x2_ASAP7_75t_SL
   * - capture
     - 4.8
     - ``u_carrier.u_phase_estimator.rotation[15].u_multiplier.product[0].u_partial.saved_sum[4]$_DFF_P_``
     - ``u_carrier.u_phase_estimator.rotation[15].u_multiplier.out_real[6]$_DFF_P_``
     - OR2x2_ASAP7_75t_L INVx1_ASAP7_75t_R AO221x1_ASAP7_75t_L OA332x1_ASAP7_75t_R INVx1_ASAP7_75t_L AND2x2_ASAP7_75t_L MAJx2_ASAP7_75t_L FAx1_ASAP7_75t_R INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_R INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_R INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_R INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_L XNOR2x2_ASAP7_75t_SL
   * - mbist
     - 2.4
     - ``u_carrier.u_freq_estimator.differential[3].u_multiplier.product[2].u_partial.saved_sum[0]$_DFF_P_``
     - ``u_carrier.u_freq_estimator.differential[3].u_multiplier.out_imaginary[12]$_DFF_P_``
     - INVx1_ASAP7_75t_L NOR2xp67_ASAP7_75t_L FAx1_ASAP7_75t_R INVx1_ASAP7_75t_L FAx1_ASAP7_75t_R INVx1_ASAP7_75t_SL OA331x1_ASAP7_75t_SL FAx1_ASAP7_75t_L FAx1_ASAP7_75t_R INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_R INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_R INVx2_ASAP7_75t_SL MAJx2_ASAP7_75t_SL FAx1_ASAP7_75t_R INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_L
   * - mbist
     - 4.8
     - ``u_carrier.u_freq_estimator.differential[3].u_multiplier.product[2].u_partial.saved_sum[0]$_DFF_P_``
     - ``u_carrier.u_freq_estimator.differential[3].u_multiplier.out_imaginary[13]$_DFF_P_``
     - INVx1_ASAP7_75t_L NOR2xp67_ASAP7_75t_L FAx1_ASAP7_75t_R INVx1_ASAP7_75t_L FAx1_ASAP7_75t_R INVx1_ASAP7_75t_SL OA331x1_ASAP7_75t_SL FAx1_ASAP7_75t_L FAx1_ASAP7_75t_R INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_R INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_R INVx2_ASAP7_75t_SL MAJx2_ASAP7_75t_SL FAx1_ASAP7_75t_R INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_L XOR2x2_ASAP7_75t_SL
   * - mbist
     - 4.8
     - ``u_carrier.u_phase_estimator.rotation[15].u_multiplier.product[0].u_partial.saved_sum[4]$_DFF_P_``
     - ``u_carrier.u_phase_estimator.rotation[15].u_multiplier.out_real[6]$_DFF_P_``
     - OR2x2_ASAP7_75t_L INVx1_ASAP7_75t_R AO221x1_ASAP7_75t_L OA332x1_ASAP7_75t_R INVx1_ASAP7_75t_L AND2x2_ASAP7_75t_L MAJx2_ASAP7_75t_L FAx1_ASAP7_75t_R INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_R INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_R INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_R INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_L XNOR2x2_ASAP7_75t_SL
