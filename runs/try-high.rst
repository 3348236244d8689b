Run try-high
============

State ``cebbfc0658b3b65f``, 128548 cells of 20502.5 um2, utilization 0.652, final overflow 0.0987. Slacks are at the slow corner in ps, with placement parasitics and ideal clocks.

.. list-table::
   :header-rows: 1

   * - stage
     - mode
     - setup WNS
     - setup TNS
     - hold WNS
   * - 3_3_place_gp
     - func
     - -246.4
     - -90455.2
     - -7.3
   * - 3_3_place_gp
     - capture
     - -246.4
     - -90455.2
     - -7.3
   * - 3_3_place_gp
     - mbist
     - -246.4
     - -90455.2
     - -7.3
   * - 3_3_place_gp
     - shift
     - 2412.6
     - 0.0
     - -7.3
   * - 3_place
     - func
     - -250.5
     - -167197.9
     - -7.4
   * - 3_place
     - capture
     - -250.5
     - -167228.5
     - -7.4
   * - 3_place
     - mbist
     - -250.5
     - -167195.5
     - -7.4
   * - 3_place
     - shift
     - 2529.7
     - 0.0
     - -7.4

Worst func paths, global placement, before repair
-------------------------------------------------

.. list-table::
   :header-rows: 1

   * - slack
     - start
     - end
     - cells on the way
   * - -246.4
     - ``u_carrier.u_freq_estimator.filtered[0]$_SDFFE_PP0P_``
     - ``u_carrier.u_freq_estimator.filtered[15]$_SDFFE_PP0P_``
     - OR2x2_ASAP7_75t_R FAx1_ASAP7_75t_R MAJx2_ASAP7_75t_R FAx1_ASAP7_75t_R MAJx2_ASAP7_75t_R FAx1_ASAP7_75t_R MAJx2_ASAP7_75t_R FAx1_ASAP7_75t_R XOR2x2_ASAP7_75t_R OA22x2_ASAP7_75t_R NOR2xp67_ASAP7_75t_SL
   * - -238.4
     - ``u_carrier.u_freq_estimator.filtered[0]$_SDFFE_PP0P_``
     - ``u_carrier.u_freq_estimator.filtered[14]$_SDFFE_PP0P_``
     - OR2x2_ASAP7_75t_R FAx1_ASAP7_75t_R MAJx2_ASAP7_75t_R FAx1_ASAP7_75t_R MAJx2_ASAP7_75t_R FAx1_ASAP7_75t_R MAJx2_ASAP7_75t_R FAx1_ASAP7_75t_R AO32x1_ASAP7_75t_R AND2x2_ASAP7_75t_L
   * - -225.8
     - ``u_carrier.u_phase_estimator.u_word_real.out_sum[0]$_DFF_P_``
     - ``u_carrier.u_phase_estimator.block_real[14]$_SDFFE_PP0P_``
     - INVx1_ASAP7_75t_SL AND3x1_ASAP7_75t_L FAx1_ASAP7_75t_R MAJx2_ASAP7_75t_R FAx1_ASAP7_75t_R INVx1_ASAP7_75t_SL NOR2x1_ASAP7_75t_R OR2x2_ASAP7_75t_R AO21x1_ASAP7_75t_L INVx1_ASAP7_75t_SL OA33x2_ASAP7_75t_R OR3x1_ASAP7_75t_R NOR2xp67_ASAP7_75t_L XOR2x2_ASAP7_75t_R OA22x2_ASAP7_75t_R NOR2xp67_ASAP7_75t_SL
   * - -210.0
     - ``u_carrier.u_derotator.rotation[1].u_multiplier.product[0].u_partial.saved_sum[5]$_DFF_P_``
     - ``u_carrier.u_derotator.rotation[1].u_multiplier.out_real[7]$_DFF_P_``
     - FAx1_ASAP7_75t_R AO221x1_ASAP7_75t_R MAJx2_ASAP7_75t_R FAx1_ASAP7_75t_R INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_R INVxp67_ASAP7_75t_SL FAx1_ASAP7_75t_R XNOR2x1_ASAP7_75t_R
   * - -205.7
     - ``u_carrier.u_derotator.rotation[1].u_multiplier.product[0].u_partial.saved_sum[5]$_DFF_P_``
     - ``u_carrier.u_derotator.rotation[1].u_multiplier.out_real[6]$_DFF_P_``
     - FAx1_ASAP7_75t_R AO221x1_ASAP7_75t_R MAJx2_ASAP7_75t_R FAx1_ASAP7_75t_R INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_R INVxp67_ASAP7_75t_SL FAx1_ASAP7_75t_R INVxp33_ASAP7_75t_L

Worst func paths, placed and repaired
-------------------------------------

.. list-table::
   :header-rows: 1

   * - slack
     - start
     - end
     - cells on the way
   * - -250.5
     - ``u_carrier.u_freq_estimator.filtered[0]$_SDFFE_PP0P_``
     - ``u_carrier.u_freq_estimator.filtered[15]$_SDFFE_PP0P_``
     - OR2x2_ASAP7_75t_R FAx1_ASAP7_75t_R MAJx2_ASAP7_75t_R FAx1_ASAP7_75t_R MAJx2_ASAP7_75t_R FAx1_ASAP7_75t_R MAJx2_ASAP7_75t_R FAx1_ASAP7_75t_R XOR2x2_ASAP7_75t_R OA22x2_ASAP7_75t_R NOR2xp67_ASAP7_75t_SL
   * - -243.5
     - ``u_carrier.u_phase_estimator.u_word_imaginary.quarter_sums[1]$_DFF_P_``
     - ``u_carrier.u_phase_estimator.u_word_imaginary.out_sum[10]$_DFF_P_``
     - FAx1_ASAP7_75t_R OR2x2_ASAP7_75t_R FAx1_ASAP7_75t_R INVxp67_ASAP7_75t_SL FAx1_ASAP7_75t_R INVxp67_ASAP7_75t_SL FAx1_ASAP7_75t_R INVxp67_ASAP7_75t_SL FAx1_ASAP7_75t_R INVxp67_ASAP7_75t_SL FAx1_ASAP7_75t_R INVxp67_ASAP7_75t_SL MAJx2_ASAP7_75t_R FAx1_ASAP7_75t_L OA21x2_ASAP7_75t_R XOR2x1_ASAP7_75t_R
   * - -240.9
     - ``u_carrier.u_freq_estimator.filtered[0]$_SDFFE_PP0P_``
     - ``u_carrier.u_freq_estimator.filtered[14]$_SDFFE_PP0P_``
     - OR2x2_ASAP7_75t_R FAx1_ASAP7_75t_R MAJx2_ASAP7_75t_R FAx1_ASAP7_75t_R MAJx2_ASAP7_75t_R FAx1_ASAP7_75t_R MAJx2_ASAP7_75t_R FAx1_ASAP7_75t_R AO32x1_ASAP7_75t_R AND2x2_ASAP7_75t_L
   * - -238.4
     - ``u_carrier.u_phase_estimator.u_word_real.quarter_sums[19]$_DFF_P_``
     - ``u_carrier.u_phase_estimator.u_word_real.out_sum[10]$_DFF_P_``
     - FAx1_ASAP7_75t_R OR2x2_ASAP7_75t_R FAx1_ASAP7_75t_L INVxp67_ASAP7_75t_SL FAx1_ASAP7_75t_R INVxp67_ASAP7_75t_SL FAx1_ASAP7_75t_R INVxp67_ASAP7_75t_SL FAx1_ASAP7_75t_R INVxp67_ASAP7_75t_SL FAx1_ASAP7_75t_L INVxp67_ASAP7_75t_SL MAJx2_ASAP7_75t_R FAx1_ASAP7_75t_L MAJx2_ASAP7_75t_R XOR2x1_ASAP7_75t_R
   * - -223.0
     - ``u_carrier.u_phase_estimator.u_word_real.out_sum[0]$_DFF_P_``
     - ``u_carrier.u_phase_estimator.block_real[14]$_SDFFE_PP0P_``
     - INVx1_ASAP7_75t_SL AND3x1_ASAP7_75t_L FAx1_ASAP7_75t_R MAJx2_ASAP7_75t_R FAx1_ASAP7_75t_R INVx1_ASAP7_75t_SL NOR2x1_ASAP7_75t_R OR2x2_ASAP7_75t_R AO21x1_ASAP7_75t_L INVx1_ASAP7_75t_SL OA33x2_ASAP7_75t_R OR3x1_ASAP7_75t_R NOR2xp67_ASAP7_75t_L XOR2x2_ASAP7_75t_R OA22x2_ASAP7_75t_R NOR2xp67_ASAP7_75t_SL
