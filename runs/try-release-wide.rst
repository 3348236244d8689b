Run try-release-wide
====================

State ``9bdf8f5b2b7889ce``, 115927 cells of 18551.4 um2, utilization 0.653, final overflow 0.0975. Slacks are at the slow corner in ps, with placement parasitics and ideal clocks.

.. list-table::
   :header-rows: 1

   * - stage
     - mode
     - setup WNS
     - setup TNS
     - hold WNS
   * - 3_3_place_gp
     - func
     - -85.3
     - -4766.2
     - -3.8
   * - 3_3_place_gp
     - capture
     - -85.3
     - -4766.2
     - -3.8
   * - 3_3_place_gp
     - mbist
     - -85.3
     - -4766.2
     - -3.8
   * - 3_3_place_gp
     - shift
     - 649.6
     - 0.0
     - -3.8
   * - 3_place
     - func
     - -12.1
     - -13.3
     - -4.2
   * - 3_place
     - capture
     - -12.1
     - -13.3
     - -4.2
   * - 3_place
     - mbist
     - -12.1
     - -13.3
     - -4.2
   * - 3_place
     - shift
     - 683.6
     - 0.0
     - -4.2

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
     - -85.3
     - ``u_carrier.u_derotator.rotation[9].u_multiplier.product[2].u_partial.saved_sum[7]$_DFF_P_``
     - ``u_carrier.u_derotator.rotation[9].u_multiplier.out_imaginary[7]$_DFF_P_``
     - FAx1_ASAP7_75t_L FAx1_ASAP7_75t_R INVxp67_ASAP7_75t_L FAx1_ASAP7_75t_R MAJx2_ASAP7_75t_L FAx1_ASAP7_75t_R INVx1_ASAP7_75t_L MAJx2_ASAP7_75t_L FAx1_ASAP7_75t_R INVxp67_ASAP7_75t_SL FAx1_ASAP7_75t_R XNOR2x1_ASAP7_75t_R
   * - func
     - -84.2
     - ``u_carrier.u_derotator.rotation[0].u_multiplier.product[2].u_partial.saved_carry[7]$_DFF_P_``
     - ``u_carrier.u_derotator.rotation[0].u_multiplier.out_imaginary[7]$_DFF_P_``
     - FAx1_ASAP7_75t_L FAx1_ASAP7_75t_R INVxp67_ASAP7_75t_L FAx1_ASAP7_75t_R MAJx2_ASAP7_75t_L MAJx2_ASAP7_75t_R FAx1_ASAP7_75t_R INVxp67_ASAP7_75t_SL FAx1_ASAP7_75t_R XNOR2x1_ASAP7_75t_R
   * - func
     - -79.4
     - ``u_carrier.u_freq_estimator.differential[12].u_multiplier.product[2].u_partial.saved_sum[0]$_DFF_P_``
     - ``u_carrier.u_freq_estimator.differential[12].u_multiplier.out_imaginary[12]$_DFF_P_``
     - INVx1_ASAP7_75t_SL NOR2x1_ASAP7_75t_L FAx1_ASAP7_75t_R INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_R AO221x1_ASAP7_75t_L INVx1_ASAP7_75t_L FAx1_ASAP7_75t_L FAx1_ASAP7_75t_R INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_R INVx1_ASAP7_75t_SL MAJx2_ASAP7_75t_L FAx1_ASAP7_75t_R INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_R INVxp67_ASAP7_75t_SL FAx1_ASAP7_75t_R
   * - capture
     - -85.3
     - ``u_carrier.u_derotator.rotation[9].u_multiplier.product[2].u_partial.saved_sum[7]$_DFF_P_``
     - ``u_carrier.u_derotator.rotation[9].u_multiplier.out_imaginary[7]$_DFF_P_``
     - FAx1_ASAP7_75t_L FAx1_ASAP7_75t_R INVxp67_ASAP7_75t_L FAx1_ASAP7_75t_R MAJx2_ASAP7_75t_L FAx1_ASAP7_75t_R INVx1_ASAP7_75t_L MAJx2_ASAP7_75t_L FAx1_ASAP7_75t_R INVxp67_ASAP7_75t_SL FAx1_ASAP7_75t_R XNOR2x1_ASAP7_75t_R
   * - capture
     - -84.2
     - ``u_carrier.u_derotator.rotation[0].u_multiplier.product[2].u_partial.saved_carry[7]$_DFF_P_``
     - ``u_carrier.u_derotator.rotation[0].u_multiplier.out_imaginary[7]$_DFF_P_``
     - FAx1_ASAP7_75t_L FAx1_ASAP7_75t_R INVxp67_ASAP7_75t_L FAx1_ASAP7_75t_R MAJx2_ASAP7_75t_L MAJx2_ASAP7_75t_R FAx1_ASAP7_75t_R INVxp67_ASAP7_75t_SL FAx1_ASAP7_75t_R XNOR2x1_ASAP7_75t_R
   * - capture
     - -79.4
     - ``u_carrier.u_freq_estimator.differential[12].u_multiplier.product[2].u_partial.saved_sum[0]$_DFF_P_``
     - ``u_carrier.u_freq_estimator.differential[12].u_multiplier.out_imaginary[12]$_DFF_P_``
     - INVx1_ASAP7_75t_SL NOR2x1_ASAP7_75t_L FAx1_ASAP7_75t_R INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_R AO221x1_ASAP7_75t_L INVx1_ASAP7_75t_L FAx1_ASAP7_75t_L FAx1_ASAP7_75t_R INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_R INVx1_ASAP7_75t_SL MAJx2_ASAP7_75t_L FAx1_ASAP7_75t_R INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_R INVxp67_ASAP7_75t_SL FAx1_ASAP7_75t_R
   * - mbist
     - -85.3
     - ``u_carrier.u_derotator.rotation[9].u_multiplier.product[2].u_partial.saved_sum[7]$_DFF_P_``
     - ``u_carrier.u_derotator.rotation[9].u_multiplier.out_imaginary[7]$_DFF_P_``
     - FAx1_ASAP7_75t_L FAx1_ASAP7_75t_R INVxp67_ASAP7_75t_L FAx1_ASAP7_75t_R MAJx2_ASAP7_75t_L FAx1_ASAP7_75t_R INVx1_ASAP7_75t_L MAJx2_ASAP7_75t_L FAx1_ASAP7_75t_R INVxp67_ASAP7_75t_SL FAx1_ASAP7_75t_R XNOR2x1_ASAP7_75t_R
   * - mbist
     - -84.2
     - ``u_carrier.u_derotator.rotation[0].u_multiplier.product[2].u_partial.saved_carry[7]$_DFF_P_``
     - ``u_carrier.u_derotator.rotation[0].u_multiplier.out_imaginary[7]$_DFF_P_``
     - FAx1_ASAP7_75t_L FAx1_ASAP7_75t_R INVxp67_ASAP7_75t_L FAx1_ASAP7_75t_R MAJx2_ASAP7_75t_L MAJx2_ASAP7_75t_R FAx1_ASAP7_75t_R INVxp67_ASAP7_75t_SL FAx1_ASAP7_75t_R XNOR2x1_ASAP7_75t_R
   * - mbist
     - -79.4
     - ``u_carrier.u_freq_estimator.differential[12].u_multiplier.product[2].u_partial.saved_sum[0]$_DFF_P_``
     - ``u_carrier.u_freq_estimator.differential[12].u_multiplier.out_imaginary[12]$_DFF_P_``
     - INVx1_ASAP7_75t_SL NOR2x1_ASAP7_75t_L FAx1_ASAP7_75t_R INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_R AO221x1_ASAP7_75t_L INVx1_ASAP7_75t_L FAx1_ASAP7_75t_L FAx1_ASAP7_75t_R INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_R INVx1_ASAP7_75t_SL MAJx2_ASAP7_75t_L FAx1_ASAP7_75t_R INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_R INVxp67_ASAP7_75t_SL FAx1_ASAP7_75t_R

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
     - -12.1
     - ``u_release.out_data[121]$_DFF_P_``
     - ``out_data[121]``
     - INVx3_ASAP7_75t_SL
   * - func
     - -1.2
     - ``u_release.out_data[120]$_DFF_P_``
     - ``out_data[120]``
     - INVx2_ASAP7_75t_SL
   * - func
     - 2.1
     - ``u_carrier.u_phase_accumulator.frequency[2]$_SDFFE_PP0P_``
     - ``stat_frequency[2]``
     - BUFx6f_ASAP7_75t_SL INVx4_ASAP7_75t_SL
   * - capture
     - -12.1
     - ``u_release.out_data[121]$_DFF_P_``
     - ``out_data[121]``
     - INVx3_ASAP7_75t_SL
   * - capture
     - -1.2
     - ``u_release.out_data[120]$_DFF_P_``
     - ``out_data[120]``
     - INVx2_ASAP7_75t_SL
   * - capture
     - 2.1
     - ``u_carrier.u_phase_accumulator.frequency[2]$_SDFFE_PP0P_``
     - ``stat_frequency[2]``
     - BUFx6f_ASAP7_75t_SL INVx4_ASAP7_75t_SL
   * - mbist
     - -12.1
     - ``u_release.out_data[121]$_DFF_P_``
     - ``out_data[121]``
     - INVx3_ASAP7_75t_SL
   * - mbist
     - -1.2
     - ``u_release.out_data[120]$_DFF_P_``
     - ``out_data[120]``
     - INVx2_ASAP7_75t_SL
   * - mbist
     - 2.1
     - ``u_carrier.u_phase_accumulator.frequency[2]$_SDFFE_PP0P_``
     - ``stat_frequency[2]``
     - BUFx6f_ASAP7_75t_SL INVx4_ASAP7_75t_SL
