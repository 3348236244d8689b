Run lane-04
===========

State ``b8e41dd68be202ba``, 115991 cells of 18513.1 um2, utilization 0.652, final overflow 0.0972. Slacks are at the slow corner in ps, with placement parasitics and ideal clocks.

.. list-table::
   :header-rows: 1

   * - stage
     - mode
     - setup WNS
     - setup TNS
     - hold WNS
   * - 3_3_place_gp
     - func
     - -432.1
     - -9140.6
     - -5.9
   * - 3_3_place_gp
     - capture
     - -432.1
     - -9140.6
     - -5.9
   * - 3_3_place_gp
     - mbist
     - -432.1
     - -9140.6
     - -5.9
   * - 3_3_place_gp
     - shift
     - 1295.1
     - 0.0
     - -5.9
   * - 3_place
     - func
     - 3.0
     - 0.0
     - -6.0
   * - 3_place
     - capture
     - 3.0
     - 0.0
     - -6.0
   * - 3_place
     - mbist
     - 3.0
     - 0.0
     - -6.0
   * - 3_place
     - shift
     - 1292.1
     - 0.0
     - -6.0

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
     - -432.1
     - ``u_carrier.u_phase_accumulator.active_frequency[0]$_SDFFE_PP0P_``
     - ``u_carrier.u_phase_accumulator.frequency[0]$_SDFFE_PP0P_``
     - INVxp33_ASAP7_75t_R AO32x1_ASAP7_75t_R
   * - func
     - -363.1
     - ``u_carrier.u_phase_accumulator.active_frequency[0]$_SDFFE_PP0P_``
     - ``u_carrier.u_phase_accumulator.accumulator[3]$_SDFFE_PP0P_``
     - INVxp33_ASAP7_75t_R OR2x2_ASAP7_75t_R AO32x1_ASAP7_75t_L
   * - func
     - -342.9
     - ``u_carrier.u_lane_input.word_data[36]$_DFF_P_``
     - ``u_carrier.u_fourth_power.square[2].sum[5]$_DFF_P_``
     - BUFx2_ASAP7_75t_L INVx1_ASAP7_75t_SL INVx1_ASAP7_75t_L FAx1_ASAP7_75t_R FAx1_ASAP7_75t_L FAx1_ASAP7_75t_R
   * - capture
     - -432.1
     - ``u_carrier.u_phase_accumulator.active_frequency[0]$_SDFFE_PP0P_``
     - ``u_carrier.u_phase_accumulator.frequency[0]$_SDFFE_PP0P_``
     - INVxp33_ASAP7_75t_R AO32x1_ASAP7_75t_R
   * - capture
     - -363.1
     - ``u_carrier.u_phase_accumulator.active_frequency[0]$_SDFFE_PP0P_``
     - ``u_carrier.u_phase_accumulator.accumulator[3]$_SDFFE_PP0P_``
     - INVxp33_ASAP7_75t_R OR2x2_ASAP7_75t_R AO32x1_ASAP7_75t_L
   * - capture
     - -342.9
     - ``u_carrier.u_lane_input.word_data[36]$_DFF_P_``
     - ``u_carrier.u_fourth_power.square[2].sum[5]$_DFF_P_``
     - BUFx2_ASAP7_75t_L INVx1_ASAP7_75t_SL INVx1_ASAP7_75t_L FAx1_ASAP7_75t_R FAx1_ASAP7_75t_L FAx1_ASAP7_75t_R
   * - mbist
     - -432.1
     - ``u_carrier.u_phase_accumulator.active_frequency[0]$_SDFFE_PP0P_``
     - ``u_carrier.u_phase_accumulator.frequency[0]$_SDFFE_PP0P_``
     - INVxp33_ASAP7_75t_R AO32x1_ASAP7_75t_R
   * - mbist
     - -363.1
     - ``u_carrier.u_phase_accumulator.active_frequency[0]$_SDFFE_PP0P_``
     - ``u_carrier.u_phase_accumulator.accumulator[3]$_SDFFE_PP0P_``
     - INVxp33_ASAP7_75t_R OR2x2_ASAP7_75t_R AO32x1_ASAP7_75t_L
   * - mbist
     - -342.9
     - ``u_carrier.u_lane_input.word_data[36]$_DFF_P_``
     - ``u_carrier.u_fourth_power.square[2].sum[5]$_DFF_P_``
     - BUFx2_ASAP7_75t_L INVx1_ASAP7_75t_SL INVx1_ASAP7_75t_L FAx1_ASAP7_75t_R FAx1_ASAP7_75t_L FAx1_ASAP7_75t_R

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
     - 3.0
     - ``u_carrier.u_phase_accumulator.frequency[7]$_SDFFE_PP0P_``
     - ``stat_frequency[7]``
     - INVx4_ASAP7_75t_SL INVx3_ASAP7_75t_SL INVx2_ASAP7_75t_SL
   * - func
     - 4.2
     - ``u_carrier.u_phase_estimator.rotation[12].u_multiplier.product[0].u_partial.saved_sum[4]$_DFF_P_``
     - ``u_carrier.u_phase_estimator.rotation[12].u_multiplier.out_real[6]$_DFF_P_``
     - OR2x2_ASAP7_75t_L INVx1_ASAP7_75t_R AO221x1_ASAP7_75t_L OA332x1_ASAP7_75t_R INVx1_ASAP7_75t_L AND2x2_ASAP7_75t_L MAJx2_ASAP7_75t_L FAx1_ASAP7_75t_R INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_R INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_R INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_R INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_L XNOR2x2_ASAP7_75t_SL
   * - func
     - 8.8
     - ``u_carrier.u_phase_delay_4.stage_data[16]$_DFF_P_``
     - ``u_carrier.u_phase_estimator.u_phases.indices[30]$_DFF_P_``
     - OR2x2_ASAP7_75t_R MAJx2_ASAP7_75t_R FAx1_ASAP7_75t_R INVx1_ASAP7_75t_L FAx1_ASAP7_75t_R INVx1_ASAP7_75t_L FAx1_ASAP7_75t_R INVx1_ASAP7_75t_L FAx1_ASAP7_75t_R INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_R
   * - capture
     - 3.0
     - ``u_carrier.u_phase_accumulator.frequency[7]$_SDFFE_PP0P_``
     - ``stat_frequency[7]``
     - INVx4_ASAP7_75t_SL INVx3_ASAP7_75t_SL INVx2_ASAP7_75t_SL
   * - capture
     - 4.2
     - ``u_carrier.u_phase_estimator.rotation[12].u_multiplier.product[0].u_partial.saved_sum[4]$_DFF_P_``
     - ``u_carrier.u_phase_estimator.rotation[12].u_multiplier.out_real[6]$_DFF_P_``
     - OR2x2_ASAP7_75t_L INVx1_ASAP7_75t_R AO221x1_ASAP7_75t_L OA332x1_ASAP7_75t_R INVx1_ASAP7_75t_L AND2x2_ASAP7_75t_L MAJx2_ASAP7_75t_L FAx1_ASAP7_75t_R INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_R INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_R INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_R INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_L XNOR2x2_ASAP7_75t_SL
   * - capture
     - 8.8
     - ``u_carrier.u_phase_delay_4.stage_data[16]$_DFF_P_``
     - ``u_carrier.u_phase_estimator.u_phases.indices[30]$_DFF_P_``
     - OR2x2_ASAP7_75t_R MAJx2_ASAP7_75t_R FAx1_ASAP7_75t_R INVx1_ASAP7_75t_L FAx1_ASAP7_75t_R INVx1_ASAP7_75t_L FAx1_ASAP7_75t_R INVx1_ASAP7_75t_L FAx1_ASAP7_75t_R INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_R
   * - mbist
     - 3.0
     - ``u_carrier.u_phase_accumulator.frequency[7]$_SDFFE_PP0P_``
     - ``stat_frequency[7]``
     - INVx4_ASAP7_75t_SL INVx3_ASAP7_75t_SL INVx2_ASAP7_75t_SL
   * - mbist
     - 4.2
     - ``u_carrier.u_phase_estimator.rotation[12].u_multiplier.product[0].u_partial.saved_sum[4]$_DFF_P_``
     - ``u_carrier.u_phase_estimator.rotation[12].u_multiplier.out_real[6]$_DFF_P_``
     - OR2x2_ASAP7_75t_L INVx1_ASAP7_75t_R AO221x1_ASAP7_75t_L OA332x1_ASAP7_75t_R INVx1_ASAP7_75t_L AND2x2_ASAP7_75t_L MAJx2_ASAP7_75t_L FAx1_ASAP7_75t_R INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_R INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_R INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_R INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_L XNOR2x2_ASAP7_75t_SL
   * - mbist
     - 8.8
     - ``u_carrier.u_phase_delay_4.stage_data[16]$_DFF_P_``
     - ``u_carrier.u_phase_estimator.u_phases.indices[30]$_DFF_P_``
     - OR2x2_ASAP7_75t_R MAJx2_ASAP7_75t_R FAx1_ASAP7_75t_R INVx1_ASAP7_75t_L FAx1_ASAP7_75t_R INVx1_ASAP7_75t_L FAx1_ASAP7_75t_R INVx1_ASAP7_75t_L FAx1_ASAP7_75t_R INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_R
