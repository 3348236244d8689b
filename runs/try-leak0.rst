Run try-leak0
=============

State ``b4ee7f34bdaa220e``, 129046 cells of 20395.2 um2, utilization 0.654, final overflow 0.0998. Slacks are at the slow corner in ps, with placement parasitics and ideal clocks.

.. list-table::
   :header-rows: 1

   * - stage
     - mode
     - setup WNS
     - setup TNS
     - hold WNS
   * - 3_3_place_gp
     - func
     - -192.1
     - -76004.7
     - -6.7
   * - 3_3_place_gp
     - capture
     - -192.1
     - -76055.9
     - -6.7
   * - 3_3_place_gp
     - mbist
     - -192.1
     - -76001.9
     - -6.7
   * - 3_3_place_gp
     - shift
     - 2384.7
     - 0.0
     - -6.7
   * - 3_place
     - func
     - -196.3
     - -146097.4
     - -7.1
   * - 3_place
     - capture
     - -196.3
     - -146149.9
     - -7.1
   * - 3_place
     - mbist
     - -196.3
     - -146096.9
     - -7.1
   * - 3_place
     - shift
     - 2552.1
     - 0.0
     - -7.1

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
     - -192.1
     - ``g_column[6].u_column.g_offset[6].u_count.group_count[11][1]$_DFF_P_``
     - ``g_column[6].u_column.g_offset[6].u_count.quad_count[2][4]$_DFF_P_``
     - FAx1_ASAP7_75t_R OR2x2_ASAP7_75t_R FAx1_ASAP7_75t_R INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_R INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_R
   * - func
     - -190.6
     - ``u_carrier.u_phase_estimator.u_word_imaginary.quarter_sums[12]$_DFF_P_``
     - ``u_carrier.u_phase_estimator.u_word_imaginary.out_sum[9]$_DFF_P_``
     - FAx1_ASAP7_75t_R INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_R INVxp67_ASAP7_75t_SL FAx1_ASAP7_75t_R INVxp67_ASAP7_75t_SL OA331x1_ASAP7_75t_R FAx1_ASAP7_75t_R INVx1_ASAP7_75t_R
   * - func
     - -167.2
     - ``u_carrier.u_phase_estimator.u_word_imaginary.quarter_sums[12]$_DFF_P_``
     - ``u_carrier.u_phase_estimator.u_word_imaginary.out_sum[10]$_DFF_P_``
     - FAx1_ASAP7_75t_R INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_R INVxp67_ASAP7_75t_SL FAx1_ASAP7_75t_R INVxp67_ASAP7_75t_SL OA331x1_ASAP7_75t_R FAx1_ASAP7_75t_R MAJx2_ASAP7_75t_R
   * - capture
     - -192.1
     - ``g_column[6].u_column.g_offset[6].u_count.group_count[11][1]$_DFF_P_``
     - ``g_column[6].u_column.g_offset[6].u_count.quad_count[2][4]$_DFF_P_``
     - FAx1_ASAP7_75t_R OR2x2_ASAP7_75t_R FAx1_ASAP7_75t_R INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_R INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_R
   * - capture
     - -190.6
     - ``u_carrier.u_phase_estimator.u_word_imaginary.quarter_sums[12]$_DFF_P_``
     - ``u_carrier.u_phase_estimator.u_word_imaginary.out_sum[9]$_DFF_P_``
     - FAx1_ASAP7_75t_R INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_R INVxp67_ASAP7_75t_SL FAx1_ASAP7_75t_R INVxp67_ASAP7_75t_SL OA331x1_ASAP7_75t_R FAx1_ASAP7_75t_R INVx1_ASAP7_75t_R
   * - capture
     - -167.2
     - ``u_carrier.u_phase_estimator.u_word_imaginary.quarter_sums[12]$_DFF_P_``
     - ``u_carrier.u_phase_estimator.u_word_imaginary.out_sum[10]$_DFF_P_``
     - FAx1_ASAP7_75t_R INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_R INVxp67_ASAP7_75t_SL FAx1_ASAP7_75t_R INVxp67_ASAP7_75t_SL OA331x1_ASAP7_75t_R FAx1_ASAP7_75t_R MAJx2_ASAP7_75t_R
   * - mbist
     - -192.1
     - ``g_column[6].u_column.g_offset[6].u_count.group_count[11][1]$_DFF_P_``
     - ``g_column[6].u_column.g_offset[6].u_count.quad_count[2][4]$_DFF_P_``
     - FAx1_ASAP7_75t_R OR2x2_ASAP7_75t_R FAx1_ASAP7_75t_R INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_R INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_R
   * - mbist
     - -190.6
     - ``u_carrier.u_phase_estimator.u_word_imaginary.quarter_sums[12]$_DFF_P_``
     - ``u_carrier.u_phase_estimator.u_word_imaginary.out_sum[9]$_DFF_P_``
     - FAx1_ASAP7_75t_R INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_R INVxp67_ASAP7_75t_SL FAx1_ASAP7_75t_R INVxp67_ASAP7_75t_SL OA331x1_ASAP7_75t_R FAx1_ASAP7_75t_R INVx1_ASAP7_75t_R
   * - mbist
     - -167.2
     - ``u_carrier.u_phase_estimator.u_word_imaginary.quarter_sums[12]$_DFF_P_``
     - ``u_carrier.u_phase_estimator.u_word_imaginary.out_sum[10]$_DFF_P_``
     - FAx1_ASAP7_75t_R INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_R INVxp67_ASAP7_75t_SL FAx1_ASAP7_75t_R INVxp67_ASAP7_75t_SL OA331x1_ASAP7_75t_R FAx1_ASAP7_75t_R MAJx2_ASAP7_75t_R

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
     - -196.3
     - ``u_carrier.u_freq_estimator.u_word_imaginary.quarter_sums[4]$_DFF_P_``
     - ``u_carrier.u_freq_estimator.u_word_imaginary.out_sum[16]$_DFF_P_``
     - FAx1_ASAP7_75t_R AO32x1_ASAP7_75t_R OA33x2_ASAP7_75t_R OA21x2_ASAP7_75t_R OAI21x1_ASAP7_75t_L AO21x1_ASAP7_75t_L AO331x1_ASAP7_75t_L AO21x1_ASAP7_75t_R FAx1_ASAP7_75t_R INVxp67_ASAP7_75t_SL FAx1_ASAP7_75t_R INVx1_ASAP7_75t_R
   * - func
     - -189.9
     - ``u_carrier.u_freq_estimator.u_word_imaginary.quarter_sums[4]$_DFF_P_``
     - ``u_carrier.u_freq_estimator.u_word_imaginary.out_sum[17]$_DFF_P_``
     - FAx1_ASAP7_75t_R AO32x1_ASAP7_75t_R OA33x2_ASAP7_75t_R OA21x2_ASAP7_75t_R OAI21x1_ASAP7_75t_L AO21x1_ASAP7_75t_L AO331x1_ASAP7_75t_L AO21x1_ASAP7_75t_R FAx1_ASAP7_75t_R INVxp67_ASAP7_75t_SL FAx1_ASAP7_75t_R MAJx2_ASAP7_75t_R
   * - func
     - -180.5
     - ``u_carrier.u_freq_estimator.differential[6].u_multiplier.out_imaginary[8]$_DFF_P_``
     - ``u_carrier.u_freq_estimator.u_word_imaginary.quarter_sums[31]$_DFF_P_``
     - FAx1_ASAP7_75t_R INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_R OA332x1_ASAP7_75t_R AO331x1_ASAP7_75t_R AO21x1_ASAP7_75t_L FAx1_ASAP7_75t_R INVx1_ASAP7_75t_SL AO221x1_ASAP7_75t_R FAx1_ASAP7_75t_R MAJx2_ASAP7_75t_R
   * - capture
     - -196.3
     - ``u_carrier.u_freq_estimator.u_word_imaginary.quarter_sums[4]$_DFF_P_``
     - ``u_carrier.u_freq_estimator.u_word_imaginary.out_sum[16]$_DFF_P_``
     - FAx1_ASAP7_75t_R AO32x1_ASAP7_75t_R OA33x2_ASAP7_75t_R OA21x2_ASAP7_75t_R OAI21x1_ASAP7_75t_L AO21x1_ASAP7_75t_L AO331x1_ASAP7_75t_L AO21x1_ASAP7_75t_R FAx1_ASAP7_75t_R INVxp67_ASAP7_75t_SL FAx1_ASAP7_75t_R INVx1_ASAP7_75t_R
   * - capture
     - -189.9
     - ``u_carrier.u_freq_estimator.u_word_imaginary.quarter_sums[4]$_DFF_P_``
     - ``u_carrier.u_freq_estimator.u_word_imaginary.out_sum[17]$_DFF_P_``
     - FAx1_ASAP7_75t_R AO32x1_ASAP7_75t_R OA33x2_ASAP7_75t_R OA21x2_ASAP7_75t_R OAI21x1_ASAP7_75t_L AO21x1_ASAP7_75t_L AO331x1_ASAP7_75t_L AO21x1_ASAP7_75t_R FAx1_ASAP7_75t_R INVxp67_ASAP7_75t_SL FAx1_ASAP7_75t_R MAJx2_ASAP7_75t_R
   * - capture
     - -180.5
     - ``u_carrier.u_freq_estimator.differential[6].u_multiplier.out_imaginary[8]$_DFF_P_``
     - ``u_carrier.u_freq_estimator.u_word_imaginary.quarter_sums[31]$_DFF_P_``
     - FAx1_ASAP7_75t_R INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_R OA332x1_ASAP7_75t_R AO331x1_ASAP7_75t_R AO21x1_ASAP7_75t_L FAx1_ASAP7_75t_R INVx1_ASAP7_75t_SL AO221x1_ASAP7_75t_R FAx1_ASAP7_75t_R MAJx2_ASAP7_75t_R
   * - mbist
     - -196.3
     - ``u_carrier.u_freq_estimator.u_word_imaginary.quarter_sums[4]$_DFF_P_``
     - ``u_carrier.u_freq_estimator.u_word_imaginary.out_sum[16]$_DFF_P_``
     - FAx1_ASAP7_75t_R AO32x1_ASAP7_75t_R OA33x2_ASAP7_75t_R OA21x2_ASAP7_75t_R OAI21x1_ASAP7_75t_L AO21x1_ASAP7_75t_L AO331x1_ASAP7_75t_L AO21x1_ASAP7_75t_R FAx1_ASAP7_75t_R INVxp67_ASAP7_75t_SL FAx1_ASAP7_75t_R INVx1_ASAP7_75t_R
   * - mbist
     - -189.9
     - ``u_carrier.u_freq_estimator.u_word_imaginary.quarter_sums[4]$_DFF_P_``
     - ``u_carrier.u_freq_estimator.u_word_imaginary.out_sum[17]$_DFF_P_``
     - FAx1_ASAP7_75t_R AO32x1_ASAP7_75t_R OA33x2_ASAP7_75t_R OA21x2_ASAP7_75t_R OAI21x1_ASAP7_75t_L AO21x1_ASAP7_75t_L AO331x1_ASAP7_75t_L AO21x1_ASAP7_75t_R FAx1_ASAP7_75t_R INVxp67_ASAP7_75t_SL FAx1_ASAP7_75t_R MAJx2_ASAP7_75t_R
   * - mbist
     - -180.5
     - ``u_carrier.u_freq_estimator.differential[6].u_multiplier.out_imaginary[8]$_DFF_P_``
     - ``u_carrier.u_freq_estimator.u_word_imaginary.quarter_sums[31]$_DFF_P_``
     - FAx1_ASAP7_75t_R INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_R OA332x1_ASAP7_75t_R AO331x1_ASAP7_75t_R AO21x1_ASAP7_75t_L FAx1_ASAP7_75t_R INVx1_ASAP7_75t_SL AO221x1_ASAP7_75t_R FAx1_ASAP7_75t_R MAJx2_ASAP7_75t_R
