Run try-options
===============

State ``ea597cef98e4ae84``, 123464 cells of 19093.7 um2, utilization 0.668, final overflow 0.0998. Slacks are at the slow corner in ps, with placement parasitics and ideal clocks.

.. list-table::
   :header-rows: 1

   * - stage
     - mode
     - setup WNS
     - setup TNS
     - hold WNS
   * - 3_3_place_gp
     - func
     - -227.1
     - -93656.3
     - -8.6
   * - 3_3_place_gp
     - capture
     - -227.1
     - -93661.0
     - -8.6
   * - 3_3_place_gp
     - mbist
     - -227.1
     - -93651.7
     - -8.6
   * - 3_3_place_gp
     - shift
     - 2441.4
     - 0.0
     - -8.6
   * - 3_place
     - func
     - -121.3
     - -16311.9
     - -8.4
   * - 3_place
     - capture
     - -121.3
     - -16311.7
     - -8.4
   * - 3_place
     - mbist
     - -121.3
     - -16311.7
     - -8.4
   * - 3_place
     - shift
     - 2561.7
     - 0.0
     - -8.4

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
     - -227.1
     - ``u_carrier.u_phase_estimator.u_word_imaginary.quarter_sums[1]$_DFF_P_``
     - ``u_carrier.u_phase_estimator.u_word_imaginary.out_sum[9]$_DFF_P_``
     - FAx1_ASAP7_75t_R OR2x2_ASAP7_75t_L FAx1_ASAP7_75t_R INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_R INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_R INVx1_ASAP7_75t_R
   * - func
     - -213.6
     - ``u_carrier.u_phase_estimator.u_word_imaginary.quarter_sums[1]$_DFF_P_``
     - ``u_carrier.u_phase_estimator.u_word_imaginary.out_sum[10]$_DFF_P_``
     - FAx1_ASAP7_75t_R OR2x2_ASAP7_75t_L FAx1_ASAP7_75t_R INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_R INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_R MAJx2_ASAP7_75t_R
   * - func
     - -205.8
     - ``u_carrier.u_phase_estimator.u_word_real.quarter_sums[1]$_DFF_P_``
     - ``u_carrier.u_phase_estimator.u_word_real.out_sum[9]$_DFF_P_``
     - FAx1_ASAP7_75t_R OR3x1_ASAP7_75t_R FAx1_ASAP7_75t_R INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_R INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_R MAJx2_ASAP7_75t_R FAx1_ASAP7_75t_R INVx1_ASAP7_75t_SL MAJx2_ASAP7_75t_R FAx1_ASAP7_75t_R INVx1_ASAP7_75t_R
   * - capture
     - -227.1
     - ``u_carrier.u_phase_estimator.u_word_imaginary.quarter_sums[1]$_DFF_P_``
     - ``u_carrier.u_phase_estimator.u_word_imaginary.out_sum[9]$_DFF_P_``
     - FAx1_ASAP7_75t_R OR2x2_ASAP7_75t_L FAx1_ASAP7_75t_R INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_R INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_R INVx1_ASAP7_75t_R
   * - capture
     - -213.6
     - ``u_carrier.u_phase_estimator.u_word_imaginary.quarter_sums[1]$_DFF_P_``
     - ``u_carrier.u_phase_estimator.u_word_imaginary.out_sum[10]$_DFF_P_``
     - FAx1_ASAP7_75t_R OR2x2_ASAP7_75t_L FAx1_ASAP7_75t_R INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_R INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_R MAJx2_ASAP7_75t_R
   * - capture
     - -205.8
     - ``u_carrier.u_phase_estimator.u_word_real.quarter_sums[1]$_DFF_P_``
     - ``u_carrier.u_phase_estimator.u_word_real.out_sum[9]$_DFF_P_``
     - FAx1_ASAP7_75t_R OR3x1_ASAP7_75t_R FAx1_ASAP7_75t_R INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_R INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_R MAJx2_ASAP7_75t_R FAx1_ASAP7_75t_R INVx1_ASAP7_75t_SL MAJx2_ASAP7_75t_R FAx1_ASAP7_75t_R INVx1_ASAP7_75t_R
   * - mbist
     - -227.1
     - ``u_carrier.u_phase_estimator.u_word_imaginary.quarter_sums[1]$_DFF_P_``
     - ``u_carrier.u_phase_estimator.u_word_imaginary.out_sum[9]$_DFF_P_``
     - FAx1_ASAP7_75t_R OR2x2_ASAP7_75t_L FAx1_ASAP7_75t_R INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_R INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_R INVx1_ASAP7_75t_R
   * - mbist
     - -213.6
     - ``u_carrier.u_phase_estimator.u_word_imaginary.quarter_sums[1]$_DFF_P_``
     - ``u_carrier.u_phase_estimator.u_word_imaginary.out_sum[10]$_DFF_P_``
     - FAx1_ASAP7_75t_R OR2x2_ASAP7_75t_L FAx1_ASAP7_75t_R INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_R INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_R MAJx2_ASAP7_75t_R
   * - mbist
     - -205.8
     - ``u_carrier.u_phase_estimator.u_word_real.quarter_sums[1]$_DFF_P_``
     - ``u_carrier.u_phase_estimator.u_word_real.out_sum[9]$_DFF_P_``
     - FAx1_ASAP7_75t_R OR3x1_ASAP7_75t_R FAx1_ASAP7_75t_R INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_R INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_R MAJx2_ASAP7_75t_R FAx1_ASAP7_75t_R INVx1_ASAP7_75t_SL MAJx2_ASAP7_75t_R FAx1_ASAP7_75t_R INVx1_ASAP7_75t_R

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
     - -121.3
     - ``u_carrier.u_freq_estimator.differential[4].u_multiplier.product[0].u_partial.saved_sum[0]$_DFF_P_``
     - ``u_carrier.u_freq_estimator.differential[4].u_multiplier.out_real[13]$_DFF_P_``
     - OR2x2_ASAP7_75t_R FAx1_ASAP7_75t_R INVx1_ASAP7_75t_L FAx1_ASAP7_75t_R INVx1_ASAP7_75t_L NOR2x1_ASAP7_75t_L NAND2x1_ASAP7_75t_L FAx1_ASAP7_75t_R INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_R INVx1_ASAP7_75t_L FAx1_ASAP7_75t_R INVx1_ASAP7_75t_L FAx1_ASAP7_75t_R INVx1_ASAP7_75t_L FAx1_ASAP7_75t_R MAJx2_ASAP7_75t_R XNOR2x1_ASAP7_75t_R
   * - func
     - -116.9
     - ``u_carrier.u_derotator.rotation[13].u_multiplier.product[2].u_partial.saved_carry[2]$_DFF_P_``
     - ``u_carrier.u_derotator.rotation[13].u_multiplier.out_imaginary[7]$_DFF_P_``
     - FAx1_ASAP7_75t_R INVx1_ASAP7_75t_L FAx1_ASAP7_75t_R INVx1_ASAP7_75t_L FAx1_ASAP7_75t_R INVx1_ASAP7_75t_L FAx1_ASAP7_75t_R INVx1_ASAP7_75t_L FAx1_ASAP7_75t_R XNOR2x1_ASAP7_75t_R
   * - func
     - -109.8
     - ``rst_n``
     - ``u_carrier.u_phase_accumulator.word_count[6]$_SDFFE_PP0P_``
     - INVx6_ASAP7_75t_SL INVx5_ASAP7_75t_SL INVx8_ASAP7_75t_SL INVx6_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL INVx6_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL AND2x2_ASAP7_75t_SL
   * - capture
     - -121.3
     - ``u_carrier.u_freq_estimator.differential[4].u_multiplier.product[0].u_partial.saved_sum[0]$_DFF_P_``
     - ``u_carrier.u_freq_estimator.differential[4].u_multiplier.out_real[13]$_DFF_P_``
     - OR2x2_ASAP7_75t_R FAx1_ASAP7_75t_R INVx1_ASAP7_75t_L FAx1_ASAP7_75t_R INVx1_ASAP7_75t_L NOR2x1_ASAP7_75t_L NAND2x1_ASAP7_75t_L FAx1_ASAP7_75t_R INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_R INVx1_ASAP7_75t_L FAx1_ASAP7_75t_R INVx1_ASAP7_75t_L FAx1_ASAP7_75t_R INVx1_ASAP7_75t_L FAx1_ASAP7_75t_R MAJx2_ASAP7_75t_R XNOR2x1_ASAP7_75t_R
   * - capture
     - -116.9
     - ``u_carrier.u_derotator.rotation[13].u_multiplier.product[2].u_partial.saved_carry[2]$_DFF_P_``
     - ``u_carrier.u_derotator.rotation[13].u_multiplier.out_imaginary[7]$_DFF_P_``
     - FAx1_ASAP7_75t_R INVx1_ASAP7_75t_L FAx1_ASAP7_75t_R INVx1_ASAP7_75t_L FAx1_ASAP7_75t_R INVx1_ASAP7_75t_L FAx1_ASAP7_75t_R INVx1_ASAP7_75t_L FAx1_ASAP7_75t_R XNOR2x1_ASAP7_75t_R
   * - capture
     - -109.8
     - ``rst_n``
     - ``u_carrier.u_phase_accumulator.word_count[6]$_SDFFE_PP0P_``
     - INVx6_ASAP7_75t_SL INVx5_ASAP7_75t_SL INVx8_ASAP7_75t_SL INVx6_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL INVx6_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL AND2x2_ASAP7_75t_SL
   * - mbist
     - -121.3
     - ``u_carrier.u_freq_estimator.differential[4].u_multiplier.product[0].u_partial.saved_sum[0]$_DFF_P_``
     - ``u_carrier.u_freq_estimator.differential[4].u_multiplier.out_real[13]$_DFF_P_``
     - OR2x2_ASAP7_75t_R FAx1_ASAP7_75t_R INVx1_ASAP7_75t_L FAx1_ASAP7_75t_R INVx1_ASAP7_75t_L NOR2x1_ASAP7_75t_L NAND2x1_ASAP7_75t_L FAx1_ASAP7_75t_R INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_R INVx1_ASAP7_75t_L FAx1_ASAP7_75t_R INVx1_ASAP7_75t_L FAx1_ASAP7_75t_R INVx1_ASAP7_75t_L FAx1_ASAP7_75t_R MAJx2_ASAP7_75t_R XNOR2x1_ASAP7_75t_R
   * - mbist
     - -116.9
     - ``u_carrier.u_derotator.rotation[13].u_multiplier.product[2].u_partial.saved_carry[2]$_DFF_P_``
     - ``u_carrier.u_derotator.rotation[13].u_multiplier.out_imaginary[7]$_DFF_P_``
     - FAx1_ASAP7_75t_R INVx1_ASAP7_75t_L FAx1_ASAP7_75t_R INVx1_ASAP7_75t_L FAx1_ASAP7_75t_R INVx1_ASAP7_75t_L FAx1_ASAP7_75t_R INVx1_ASAP7_75t_L FAx1_ASAP7_75t_R XNOR2x1_ASAP7_75t_R
   * - mbist
     - -109.8
     - ``rst_n``
     - ``u_carrier.u_phase_accumulator.word_count[6]$_SDFFE_PP0P_``
     - INVx6_ASAP7_75t_SL INVx5_ASAP7_75t_SL INVx8_ASAP7_75t_SL INVx6_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL INVx6_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL AND2x2_ASAP7_75t_SL
