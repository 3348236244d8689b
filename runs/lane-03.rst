Run lane-03
===========

State ``0f69c1ea454dbccd``, 115733 cells of 18530.9 um2, utilization 0.652, final overflow 0.0976. Slacks are at the slow corner in ps, with placement parasitics and ideal clocks.

.. list-table::
   :header-rows: 1

   * - stage
     - mode
     - setup WNS
     - setup TNS
     - hold WNS
   * - 3_3_place_gp
     - func
     - -93.3
     - -7239.9
     - -8.6
   * - 3_3_place_gp
     - capture
     - -93.3
     - -7239.9
     - -8.6
   * - 3_3_place_gp
     - mbist
     - -93.3
     - -7239.9
     - -8.6
   * - 3_3_place_gp
     - shift
     - 665.5
     - 0.0
     - -8.6
   * - 3_place
     - func
     - 4.0
     - 0.0
     - -8.9
   * - 3_place
     - capture
     - 4.0
     - 0.0
     - -8.9
   * - 3_place
     - mbist
     - 4.0
     - 0.0
     - -8.9
   * - 3_place
     - shift
     - 744.0
     - 0.0
     - -8.9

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
     - -93.3
     - ``u_carrier.u_freq_estimator.differential[12].u_multiplier.product[2].u_partial.saved_sum[0]$_DFF_P_``
     - ``u_carrier.u_freq_estimator.differential[12].u_multiplier.out_imaginary[12]$_DFF_P_``
     - INVx1_ASAP7_75t_L NOR2x1_ASAP7_75t_L FAx1_ASAP7_75t_R INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_R AO221x1_ASAP7_75t_L INVx1_ASAP7_75t_L FAx1_ASAP7_75t_L FAx1_ASAP7_75t_R INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_R INVx1_ASAP7_75t_SL MAJx2_ASAP7_75t_L FAx1_ASAP7_75t_R INVxp67_ASAP7_75t_SL FAx1_ASAP7_75t_R INVxp67_ASAP7_75t_SL FAx1_ASAP7_75t_R
   * - func
     - -83.9
     - ``u_carrier.u_freq_estimator.differential[12].u_multiplier.product[2].u_partial.saved_sum[0]$_DFF_P_``
     - ``u_carrier.u_freq_estimator.differential[12].u_multiplier.out_imaginary[13]$_DFF_P_``
     - INVx1_ASAP7_75t_L NOR2x1_ASAP7_75t_L FAx1_ASAP7_75t_R INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_R AO221x1_ASAP7_75t_L INVx1_ASAP7_75t_L FAx1_ASAP7_75t_L FAx1_ASAP7_75t_R INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_R INVx1_ASAP7_75t_SL MAJx2_ASAP7_75t_L FAx1_ASAP7_75t_R INVxp67_ASAP7_75t_SL FAx1_ASAP7_75t_R INVxp67_ASAP7_75t_SL FAx1_ASAP7_75t_R XOR2x1_ASAP7_75t_L
   * - func
     - -66.6
     - ``u_carrier.u_derotator.rotation[1].u_multiplier.product[2].u_partial.saved_sum[5]$_DFF_P_``
     - ``u_carrier.u_derotator.rotation[1].u_multiplier.out_imaginary[7]$_DFF_P_``
     - INVx1_ASAP7_75t_L FAx1_ASAP7_75t_L AO32x1_ASAP7_75t_L MAJx2_ASAP7_75t_L FAx1_ASAP7_75t_R INVxp67_ASAP7_75t_SL FAx1_ASAP7_75t_R INVx1_ASAP7_75t_SL MAJx2_ASAP7_75t_L MAJx2_ASAP7_75t_R FAx1_ASAP7_75t_R INVxp67_ASAP7_75t_SL FAx1_ASAP7_75t_R XNOR2x1_ASAP7_75t_R
   * - capture
     - -93.3
     - ``u_carrier.u_freq_estimator.differential[12].u_multiplier.product[2].u_partial.saved_sum[0]$_DFF_P_``
     - ``u_carrier.u_freq_estimator.differential[12].u_multiplier.out_imaginary[12]$_DFF_P_``
     - INVx1_ASAP7_75t_L NOR2x1_ASAP7_75t_L FAx1_ASAP7_75t_R INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_R AO221x1_ASAP7_75t_L INVx1_ASAP7_75t_L FAx1_ASAP7_75t_L FAx1_ASAP7_75t_R INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_R INVx1_ASAP7_75t_SL MAJx2_ASAP7_75t_L FAx1_ASAP7_75t_R INVxp67_ASAP7_75t_SL FAx1_ASAP7_75t_R INVxp67_ASAP7_75t_SL FAx1_ASAP7_75t_R
   * - capture
     - -83.9
     - ``u_carrier.u_freq_estimator.differential[12].u_multiplier.product[2].u_partial.saved_sum[0]$_DFF_P_``
     - ``u_carrier.u_freq_estimator.differential[12].u_multiplier.out_imaginary[13]$_DFF_P_``
     - INVx1_ASAP7_75t_L NOR2x1_ASAP7_75t_L FAx1_ASAP7_75t_R INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_R AO221x1_ASAP7_75t_L INVx1_ASAP7_75t_L FAx1_ASAP7_75t_L FAx1_ASAP7_75t_R INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_R INVx1_ASAP7_75t_SL MAJx2_ASAP7_75t_L FAx1_ASAP7_75t_R INVxp67_ASAP7_75t_SL FAx1_ASAP7_75t_R INVxp67_ASAP7_75t_SL FAx1_ASAP7_75t_R XOR2x1_ASAP7_75t_L
   * - capture
     - -66.6
     - ``u_carrier.u_derotator.rotation[1].u_multiplier.product[2].u_partial.saved_sum[5]$_DFF_P_``
     - ``u_carrier.u_derotator.rotation[1].u_multiplier.out_imaginary[7]$_DFF_P_``
     - INVx1_ASAP7_75t_L FAx1_ASAP7_75t_L AO32x1_ASAP7_75t_L MAJx2_ASAP7_75t_L FAx1_ASAP7_75t_R INVxp67_ASAP7_75t_SL FAx1_ASAP7_75t_R INVx1_ASAP7_75t_SL MAJx2_ASAP7_75t_L MAJx2_ASAP7_75t_R FAx1_ASAP7_75t_R INVxp67_ASAP7_75t_SL FAx1_ASAP7_75t_R XNOR2x1_ASAP7_75t_R
   * - mbist
     - -93.3
     - ``u_carrier.u_freq_estimator.differential[12].u_multiplier.product[2].u_partial.saved_sum[0]$_DFF_P_``
     - ``u_carrier.u_freq_estimator.differential[12].u_multiplier.out_imaginary[12]$_DFF_P_``
     - INVx1_ASAP7_75t_L NOR2x1_ASAP7_75t_L FAx1_ASAP7_75t_R INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_R AO221x1_ASAP7_75t_L INVx1_ASAP7_75t_L FAx1_ASAP7_75t_L FAx1_ASAP7_75t_R INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_R INVx1_ASAP7_75t_SL MAJx2_ASAP7_75t_L FAx1_ASAP7_75t_R INVxp67_ASAP7_75t_SL FAx1_ASAP7_75t_R INVxp67_ASAP7_75t_SL FAx1_ASAP7_75t_R
   * - mbist
     - -83.9
     - ``u_carrier.u_freq_estimator.differential[12].u_multiplier.product[2].u_partial.saved_sum[0]$_DFF_P_``
     - ``u_carrier.u_freq_estimator.differential[12].u_multiplier.out_imaginary[13]$_DFF_P_``
     - INVx1_ASAP7_75t_L NOR2x1_ASAP7_75t_L FAx1_ASAP7_75t_R INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_R AO221x1_ASAP7_75t_L INVx1_ASAP7_75t_L FAx1_ASAP7_75t_L FAx1_ASAP7_75t_R INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_R INVx1_ASAP7_75t_SL MAJx2_ASAP7_75t_L FAx1_ASAP7_75t_R INVxp67_ASAP7_75t_SL FAx1_ASAP7_75t_R INVxp67_ASAP7_75t_SL FAx1_ASAP7_75t_R XOR2x1_ASAP7_75t_L
   * - mbist
     - -66.6
     - ``u_carrier.u_derotator.rotation[1].u_multiplier.product[2].u_partial.saved_sum[5]$_DFF_P_``
     - ``u_carrier.u_derotator.rotation[1].u_multiplier.out_imaginary[7]$_DFF_P_``
     - INVx1_ASAP7_75t_L FAx1_ASAP7_75t_L AO32x1_ASAP7_75t_L MAJx2_ASAP7_75t_L FAx1_ASAP7_75t_R INVxp67_ASAP7_75t_SL FAx1_ASAP7_75t_R INVx1_ASAP7_75t_SL MAJx2_ASAP7_75t_L MAJx2_ASAP7_75t_R FAx1_ASAP7_75t_R INVxp67_ASAP7_75t_SL FAx1_ASAP7_75t_R XNOR2x1_ASAP7_75t_R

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
     - 4.0
     - ``u_carrier.u_phase_estimator.rotation[9].u_multiplier.product[1].u_partial.saved_sum[4]$_DFF_P_``
     - ``u_carrier.u_phase_estimator.rotation[9].u_multiplier.out_real[5]$_DFF_P_``
     - OR2x2_ASAP7_75t_L INVx1_ASAP7_75t_R AO221x1_ASAP7_75t_L OA332x1_ASAP7_75t_L INVx1_ASAP7_75t_L AND2x2_ASAP7_75t_L MAJx2_ASAP7_75t_L FAx1_ASAP7_75t_R FAx1_ASAP7_75t_L FAx1_ASAP7_75t_R INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_R INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_R
   * - func
     - 5.7
     - ``u_carrier.u_phase_accumulator.frequency[3]$_SDFFE_PP0P_``
     - ``stat_frequency[3]``
     - INVx3_ASAP7_75t_SL INVx6_ASAP7_75t_SL
   * - func
     - 6.3
     - ``u_carrier.u_phase_accumulator.frequency[5]$_SDFFE_PP0P_``
     - ``stat_frequency[5]``
     - INVx3_ASAP7_75t_SL INVx6_ASAP7_75t_SL
   * - capture
     - 4.0
     - ``u_carrier.u_phase_estimator.rotation[9].u_multiplier.product[1].u_partial.saved_sum[4]$_DFF_P_``
     - ``u_carrier.u_phase_estimator.rotation[9].u_multiplier.out_real[5]$_DFF_P_``
     - OR2x2_ASAP7_75t_L INVx1_ASAP7_75t_R AO221x1_ASAP7_75t_L OA332x1_ASAP7_75t_L INVx1_ASAP7_75t_L AND2x2_ASAP7_75t_L MAJx2_ASAP7_75t_L FAx1_ASAP7_75t_R FAx1_ASAP7_75t_L FAx1_ASAP7_75t_R INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_R INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_R
   * - capture
     - 5.7
     - ``u_carrier.u_phase_accumulator.frequency[3]$_SDFFE_PP0P_``
     - ``stat_frequency[3]``
     - INVx3_ASAP7_75t_SL INVx6_ASAP7_75t_SL
   * - capture
     - 6.3
     - ``u_carrier.u_phase_accumulator.frequency[5]$_SDFFE_PP0P_``
     - ``stat_frequency[5]``
     - INVx3_ASAP7_75t_SL INVx6_ASAP7_75t_SL
   * - mbist
     - 4.0
     - ``u_carrier.u_phase_estimator.rotation[9].u_multiplier.product[1].u_partial.saved_sum[4]$_DFF_P_``
     - ``u_carrier.u_phase_estimator.rotation[9].u_multiplier.out_real[5]$_DFF_P_``
     - OR2x2_ASAP7_75t_L INVx1_ASAP7_75t_R AO221x1_ASAP7_75t_L OA332x1_ASAP7_75t_L INVx1_ASAP7_75t_L AND2x2_ASAP7_75t_L MAJx2_ASAP7_75t_L FAx1_ASAP7_75t_R FAx1_ASAP7_75t_L FAx1_ASAP7_75t_R INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_R INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_R
   * - mbist
     - 5.7
     - ``u_carrier.u_phase_accumulator.frequency[3]$_SDFFE_PP0P_``
     - ``stat_frequency[3]``
     - INVx3_ASAP7_75t_SL INVx6_ASAP7_75t_SL
   * - mbist
     - 6.3
     - ``u_carrier.u_phase_accumulator.frequency[5]$_SDFFE_PP0P_``
     - ``stat_frequency[5]``
     - INVx3_ASAP7_75t_SL INVx6_ASAP7_75t_SL
