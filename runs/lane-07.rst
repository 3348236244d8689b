Run lane-07
===========

State ``24086a9d96025fd2``, outline 213.840 x 136.000 um, 90749 cells of 14168.5 um2, utilization 0.650, final overflow 0.0965. Slacks are at the slow corner in ps, with placement parasitics and ideal clocks.

.. list-table::
   :header-rows: 1

   * - stage
     - mode
     - setup WNS
     - setup TNS
     - hold WNS
   * - 3_3_place_gp
     - func
     - -95.4
     - -2369.0
     - -6.8
   * - 3_3_place_gp
     - capture
     - -95.4
     - -2369.0
     - -6.8
   * - 3_3_place_gp
     - mbist
     - -95.4
     - -2369.0
     - -6.8
   * - 3_3_place_gp
     - shift
     - 1326.1
     - 0.0
     - -6.8
   * - 3_place
     - func
     - 8.3
     - 0.0
     - -6.8
   * - 3_place
     - capture
     - 8.3
     - 0.0
     - -6.8
   * - 3_place
     - mbist
     - 8.3
     - 0.0
     - -6.8
   * - 3_place
     - shift
     - 1298.8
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
     - -95.4
     - ``u_carrier.u_lane_input.word_data[66]$_DFF_P_``
     - ``u_carrier.u_fourth_power.square[4].u_square_imaginary.u_partial.saved_carry[6]$_DFF_P_``
     - INVx1_ASAP7_75t_L AND2x2_ASAP7_75t_R FAx1_ASAP7_75t_R FAx1_ASAP7_75t_L FAx1_ASAP7_75t_R XNOR2x2_ASAP7_75t_R NOR2x1_ASAP7_75t_L
   * - func
     - -87.8
     - ``u_carrier.u_lane_input.word_data[99]$_DFF_P_``
     - ``u_carrier.u_fourth_power.square[7].u_square_imaginary.u_partial.saved_carry[6]$_DFF_P_``
     - INVx1_ASAP7_75t_R AND2x2_ASAP7_75t_R FAx1_ASAP7_75t_R FAx1_ASAP7_75t_L FAx1_ASAP7_75t_R XNOR2x2_ASAP7_75t_R NOR2x1_ASAP7_75t_L
   * - func
     - -78.3
     - ``u_carrier.u_lane_input.word_data[66]$_DFF_P_``
     - ``u_carrier.u_fourth_power.square[4].u_square_imaginary.u_partial.saved_sum[5]$_DFF_P_``
     - INVx1_ASAP7_75t_L AND2x2_ASAP7_75t_R FAx1_ASAP7_75t_R FAx1_ASAP7_75t_L FAx1_ASAP7_75t_R XNOR2x2_ASAP7_75t_R
   * - capture
     - -95.4
     - ``u_carrier.u_lane_input.word_data[66]$_DFF_P_``
     - ``u_carrier.u_fourth_power.square[4].u_square_imaginary.u_partial.saved_carry[6]$_DFF_P_``
     - INVx1_ASAP7_75t_L AND2x2_ASAP7_75t_R FAx1_ASAP7_75t_R FAx1_ASAP7_75t_L FAx1_ASAP7_75t_R XNOR2x2_ASAP7_75t_R NOR2x1_ASAP7_75t_L
   * - capture
     - -87.8
     - ``u_carrier.u_lane_input.word_data[99]$_DFF_P_``
     - ``u_carrier.u_fourth_power.square[7].u_square_imaginary.u_partial.saved_carry[6]$_DFF_P_``
     - INVx1_ASAP7_75t_R AND2x2_ASAP7_75t_R FAx1_ASAP7_75t_R FAx1_ASAP7_75t_L FAx1_ASAP7_75t_R XNOR2x2_ASAP7_75t_R NOR2x1_ASAP7_75t_L
   * - capture
     - -78.3
     - ``u_carrier.u_lane_input.word_data[66]$_DFF_P_``
     - ``u_carrier.u_fourth_power.square[4].u_square_imaginary.u_partial.saved_sum[5]$_DFF_P_``
     - INVx1_ASAP7_75t_L AND2x2_ASAP7_75t_R FAx1_ASAP7_75t_R FAx1_ASAP7_75t_L FAx1_ASAP7_75t_R XNOR2x2_ASAP7_75t_R
   * - mbist
     - -95.4
     - ``u_carrier.u_lane_input.word_data[66]$_DFF_P_``
     - ``u_carrier.u_fourth_power.square[4].u_square_imaginary.u_partial.saved_carry[6]$_DFF_P_``
     - INVx1_ASAP7_75t_L AND2x2_ASAP7_75t_R FAx1_ASAP7_75t_R FAx1_ASAP7_75t_L FAx1_ASAP7_75t_R XNOR2x2_ASAP7_75t_R NOR2x1_ASAP7_75t_L
   * - mbist
     - -87.8
     - ``u_carrier.u_lane_input.word_data[99]$_DFF_P_``
     - ``u_carrier.u_fourth_power.square[7].u_square_imaginary.u_partial.saved_carry[6]$_DFF_P_``
     - INVx1_ASAP7_75t_R AND2x2_ASAP7_75t_R FAx1_ASAP7_75t_R FAx1_ASAP7_75t_L FAx1_ASAP7_75t_R XNOR2x2_ASAP7_75t_R NOR2x1_ASAP7_75t_L
   * - mbist
     - -78.3
     - ``u_carrier.u_lane_input.word_data[66]$_DFF_P_``
     - ``u_carrier.u_fourth_power.square[4].u_square_imaginary.u_partial.saved_sum[5]$_DFF_P_``
     - INVx1_ASAP7_75t_L AND2x2_ASAP7_75t_R FAx1_ASAP7_75t_R FAx1_ASAP7_75t_L FAx1_ASAP7_75t_R XNOR2x2_ASAP7_75t_R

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
     - 8.3
     - ``u_carrier.u_freq_estimator.u_angle.y[6][16]$_DFF_P_``
     - ``u_carrier.u_freq_estimator.u_angle.z[7][15]$_DFF_P_``
     - BUFx5_ASAP7_75t_SL FAx1_ASAP7_75t_L INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_L INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_L INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_L INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_L INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_L INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_L INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_L XOR2x2_ASAP7_75t_SL
   * - func
     - 8.3
     - ``u_carrier.u_phase_estimator.u_angle.x[8][8]$_DFF_P_``
     - ``u_carrier.u_phase_estimator.u_angle.y[9][15]$_DFF_P_``
     - INVx1_ASAP7_75t_SL AO32x1_ASAP7_75t_L FAx1_ASAP7_75t_L AO221x1_ASAP7_75t_SL AND3x1_ASAP7_75t_SL AO21x1_ASAP7_75t_SL FAx1_ASAP7_75t_SL FAx1_ASAP7_75t_L MAJx2_ASAP7_75t_SL FAx1_ASAP7_75t_L AO32x1_ASAP7_75t_SL AOI21x1_ASAP7_75t_SL OA331x1_ASAP7_75t_SL FAx1_ASAP7_75t_L XOR2x2_ASAP7_75t_L
   * - func
     - 8.3
     - ``u_carrier.u_freq_estimator.differential[8].u_multiplier.product[2].u_partial.saved_sum[0]$_DFF_P_``
     - ``u_carrier.u_freq_estimator.differential[8].u_multiplier.out_imaginary[13]$_DFF_P_``
     - INVx1_ASAP7_75t_L NOR2x1_ASAP7_75t_L FAx1_ASAP7_75t_L OR2x2_ASAP7_75t_L AO32x1_ASAP7_75t_L FAx1_ASAP7_75t_L INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_L INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_L MAJx2_ASAP7_75t_L FAx1_ASAP7_75t_L XOR2x1_ASAP7_75t_R
   * - capture
     - 8.3
     - ``u_carrier.u_freq_estimator.u_angle.y[6][16]$_DFF_P_``
     - ``u_carrier.u_freq_estimator.u_angle.z[7][15]$_DFF_P_``
     - BUFx5_ASAP7_75t_SL FAx1_ASAP7_75t_L INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_L INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_L INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_L INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_L INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_L INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_L INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_L XOR2x2_ASAP7_75t_SL
   * - capture
     - 8.3
     - ``u_carrier.u_phase_estimator.u_angle.x[8][8]$_DFF_P_``
     - ``u_carrier.u_phase_estimator.u_angle.y[9][15]$_DFF_P_``
     - INVx1_ASAP7_75t_SL AO32x1_ASAP7_75t_L FAx1_ASAP7_75t_L AO221x1_ASAP7_75t_SL AND3x1_ASAP7_75t_SL AO21x1_ASAP7_75t_SL FAx1_ASAP7_75t_SL FAx1_ASAP7_75t_L MAJx2_ASAP7_75t_SL FAx1_ASAP7_75t_L AO32x1_ASAP7_75t_SL AOI21x1_ASAP7_75t_SL OA331x1_ASAP7_75t_SL FAx1_ASAP7_75t_L XOR2x2_ASAP7_75t_L
   * - capture
     - 8.3
     - ``u_carrier.u_freq_estimator.differential[8].u_multiplier.product[2].u_partial.saved_sum[0]$_DFF_P_``
     - ``u_carrier.u_freq_estimator.differential[8].u_multiplier.out_imaginary[13]$_DFF_P_``
     - INVx1_ASAP7_75t_L NOR2x1_ASAP7_75t_L FAx1_ASAP7_75t_L OR2x2_ASAP7_75t_L AO32x1_ASAP7_75t_L FAx1_ASAP7_75t_L INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_L INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_L MAJx2_ASAP7_75t_L FAx1_ASAP7_75t_L XOR2x1_ASAP7_75t_R
   * - mbist
     - 8.3
     - ``u_carrier.u_freq_estimator.u_angle.y[6][16]$_DFF_P_``
     - ``u_carrier.u_freq_estimator.u_angle.z[7][15]$_DFF_P_``
     - BUFx5_ASAP7_75t_SL FAx1_ASAP7_75t_L INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_L INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_L INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_L INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_L INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_L INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_L INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_L XOR2x2_ASAP7_75t_SL
   * - mbist
     - 8.3
     - ``u_carrier.u_phase_estimator.u_angle.x[8][8]$_DFF_P_``
     - ``u_carrier.u_phase_estimator.u_angle.y[9][15]$_DFF_P_``
     - INVx1_ASAP7_75t_SL AO32x1_ASAP7_75t_L FAx1_ASAP7_75t_L AO221x1_ASAP7_75t_SL AND3x1_ASAP7_75t_SL AO21x1_ASAP7_75t_SL FAx1_ASAP7_75t_SL FAx1_ASAP7_75t_L MAJx2_ASAP7_75t_SL FAx1_ASAP7_75t_L AO32x1_ASAP7_75t_SL AOI21x1_ASAP7_75t_SL OA331x1_ASAP7_75t_SL FAx1_ASAP7_75t_L XOR2x2_ASAP7_75t_L
   * - mbist
     - 8.3
     - ``u_carrier.u_freq_estimator.differential[8].u_multiplier.product[2].u_partial.saved_sum[0]$_DFF_P_``
     - ``u_carrier.u_freq_estimator.differential[8].u_multiplier.out_imaginary[13]$_DFF_P_``
     - INVx1_ASAP7_75t_L NOR2x1_ASAP7_75t_L FAx1_ASAP7_75t_L OR2x2_ASAP7_75t_L AO32x1_ASAP7_75t_L FAx1_ASAP7_75t_L INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_L INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_L MAJx2_ASAP7_75t_L FAx1_ASAP7_75t_L XOR2x1_ASAP7_75t_R
