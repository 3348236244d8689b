Run lane-16
===========

State ``68271ed9b56959ad``, outline 220.752 x 136.000 um, 94928 cells of 14751.0 um2, utilization 0.649, final overflow 0.0938. Slacks are at the slow corner in ps, with placement parasitics and ideal clocks.

.. list-table::
   :header-rows: 1

   * - stage
     - mode
     - setup WNS
     - setup TNS
     - hold WNS
   * - 3_3_place_gp
     - func
     - -108.7
     - -2895.2
     - -6.9
   * - 3_3_place_gp
     - capture
     - -108.7
     - -2895.2
     - -6.9
   * - 3_3_place_gp
     - mbist
     - -108.7
     - -2895.2
     - -6.9
   * - 3_3_place_gp
     - shift
     - 942.8
     - 0.0
     - -6.9
   * - 3_place
     - func
     - -12.4
     - -14.2
     - -6.8
   * - 3_place
     - capture
     - -12.4
     - -14.2
     - -6.8
   * - 3_place
     - mbist
     - -12.4
     - -14.2
     - -6.8
   * - 3_place
     - shift
     - 899.1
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
     - -108.7
     - ``g_column[1].u_column.g_offset[1].u_count.quad_count[2][1]$_DFF_P_``
     - ``g_column[1].u_column.g_offset[1].u_count.count[6]$_DFF_P_``
     - FAx1_ASAP7_75t_L OR2x2_ASAP7_75t_L FAx1_ASAP7_75t_R INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_R INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_R INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_R INVx1_ASAP7_75t_L FAx1_ASAP7_75t_R
   * - func
     - -90.8
     - ``g_column[1].u_column.g_offset[1].u_count.quad_count[2][1]$_DFF_P_``
     - ``g_column[1].u_column.g_offset[1].u_count.count[7]$_DFF_P_``
     - FAx1_ASAP7_75t_L OR2x2_ASAP7_75t_L FAx1_ASAP7_75t_R INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_R INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_R INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_R INVx1_ASAP7_75t_L FAx1_ASAP7_75t_R
   * - func
     - -89.3
     - ``g_column[0].u_column.g_offset[4].u_count.count[1]$_DFF_P_``
     - ``u_acquisition.level1_scores_q[9]$_DFF_P_``
     - INVxp67_ASAP7_75t_L AO32x1_ASAP7_75t_R OA331x1_ASAP7_75t_R OA332x1_ASAP7_75t_R OA222x2_ASAP7_75t_R AO21x1_ASAP7_75t_R NOR2xp67_ASAP7_75t_R AND3x1_ASAP7_75t_L AO32x1_ASAP7_75t_R AO221x1_ASAP7_75t_R
   * - capture
     - -108.7
     - ``g_column[1].u_column.g_offset[1].u_count.quad_count[2][1]$_DFF_P_``
     - ``g_column[1].u_column.g_offset[1].u_count.count[6]$_DFF_P_``
     - FAx1_ASAP7_75t_L OR2x2_ASAP7_75t_L FAx1_ASAP7_75t_R INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_R INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_R INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_R INVx1_ASAP7_75t_L FAx1_ASAP7_75t_R
   * - capture
     - -90.8
     - ``g_column[1].u_column.g_offset[1].u_count.quad_count[2][1]$_DFF_P_``
     - ``g_column[1].u_column.g_offset[1].u_count.count[7]$_DFF_P_``
     - FAx1_ASAP7_75t_L OR2x2_ASAP7_75t_L FAx1_ASAP7_75t_R INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_R INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_R INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_R INVx1_ASAP7_75t_L FAx1_ASAP7_75t_R
   * - capture
     - -89.3
     - ``g_column[0].u_column.g_offset[4].u_count.count[1]$_DFF_P_``
     - ``u_acquisition.level1_scores_q[9]$_DFF_P_``
     - INVxp67_ASAP7_75t_L AO32x1_ASAP7_75t_R OA331x1_ASAP7_75t_R OA332x1_ASAP7_75t_R OA222x2_ASAP7_75t_R AO21x1_ASAP7_75t_R NOR2xp67_ASAP7_75t_R AND3x1_ASAP7_75t_L AO32x1_ASAP7_75t_R AO221x1_ASAP7_75t_R
   * - mbist
     - -108.7
     - ``g_column[1].u_column.g_offset[1].u_count.quad_count[2][1]$_DFF_P_``
     - ``g_column[1].u_column.g_offset[1].u_count.count[6]$_DFF_P_``
     - FAx1_ASAP7_75t_L OR2x2_ASAP7_75t_L FAx1_ASAP7_75t_R INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_R INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_R INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_R INVx1_ASAP7_75t_L FAx1_ASAP7_75t_R
   * - mbist
     - -90.8
     - ``g_column[1].u_column.g_offset[1].u_count.quad_count[2][1]$_DFF_P_``
     - ``g_column[1].u_column.g_offset[1].u_count.count[7]$_DFF_P_``
     - FAx1_ASAP7_75t_L OR2x2_ASAP7_75t_L FAx1_ASAP7_75t_R INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_R INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_R INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_R INVx1_ASAP7_75t_L FAx1_ASAP7_75t_R
   * - mbist
     - -89.3
     - ``g_column[0].u_column.g_offset[4].u_count.count[1]$_DFF_P_``
     - ``u_acquisition.level1_scores_q[9]$_DFF_P_``
     - INVxp67_ASAP7_75t_L AO32x1_ASAP7_75t_R OA331x1_ASAP7_75t_R OA332x1_ASAP7_75t_R OA222x2_ASAP7_75t_R AO21x1_ASAP7_75t_R NOR2xp67_ASAP7_75t_R AND3x1_ASAP7_75t_L AO32x1_ASAP7_75t_R AO221x1_ASAP7_75t_R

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
     - -12.4
     - ``rst_n``
     - ``run_rst_n[0]$_SDFF_PP0_``
     - INVx6_ASAP7_75t_SL AND2x4_ASAP7_75t_SL INVx8_ASAP7_75t_SL
   * - func
     - -1.8
     - ``rst_n``
     - ``run_rst_n[2]$_SDFF_PP0_``
     - INVx6_ASAP7_75t_SL AND2x4_ASAP7_75t_SL INVx8_ASAP7_75t_SL
   * - func
     - 5.2
     - ``u_carrier.u_freq_estimator.differential[5].u_multiplier.product[0].u_partial.saved_sum[0]$_DFF_P_``
     - ``u_carrier.u_freq_estimator.differential[5].u_multiplier.out_real[13]$_DFF_P_``
     - OR2x2_ASAP7_75t_L FAx1_ASAP7_75t_R INVx1_ASAP7_75t_L FAx1_ASAP7_75t_R INVx1_ASAP7_75t_L OR3x1_ASAP7_75t_L FAx1_ASAP7_75t_R INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_L INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_R INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_L XNOR2x1_ASAP7_75t_L
   * - capture
     - -12.4
     - ``rst_n``
     - ``run_rst_n[0]$_SDFF_PP0_``
     - INVx6_ASAP7_75t_SL AND2x4_ASAP7_75t_SL INVx8_ASAP7_75t_SL
   * - capture
     - -1.8
     - ``rst_n``
     - ``run_rst_n[2]$_SDFF_PP0_``
     - INVx6_ASAP7_75t_SL AND2x4_ASAP7_75t_SL INVx8_ASAP7_75t_SL
   * - capture
     - 5.2
     - ``u_carrier.u_freq_estimator.differential[5].u_multiplier.product[0].u_partial.saved_sum[0]$_DFF_P_``
     - ``u_carrier.u_freq_estimator.differential[5].u_multiplier.out_real[13]$_DFF_P_``
     - OR2x2_ASAP7_75t_L FAx1_ASAP7_75t_R INVx1_ASAP7_75t_L FAx1_ASAP7_75t_R INVx1_ASAP7_75t_L OR3x1_ASAP7_75t_L FAx1_ASAP7_75t_R INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_L INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_R INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_L XNOR2x1_ASAP7_75t_L
   * - mbist
     - -12.4
     - ``rst_n``
     - ``run_rst_n[0]$_SDFF_PP0_``
     - INVx6_ASAP7_75t_SL AND2x4_ASAP7_75t_SL INVx8_ASAP7_75t_SL
   * - mbist
     - -1.8
     - ``rst_n``
     - ``run_rst_n[2]$_SDFF_PP0_``
     - INVx6_ASAP7_75t_SL AND2x4_ASAP7_75t_SL INVx8_ASAP7_75t_SL
   * - mbist
     - 5.2
     - ``u_carrier.u_freq_estimator.differential[5].u_multiplier.product[0].u_partial.saved_sum[0]$_DFF_P_``
     - ``u_carrier.u_freq_estimator.differential[5].u_multiplier.out_real[13]$_DFF_P_``
     - OR2x2_ASAP7_75t_L FAx1_ASAP7_75t_R INVx1_ASAP7_75t_L FAx1_ASAP7_75t_R INVx1_ASAP7_75t_L OR3x1_ASAP7_75t_L FAx1_ASAP7_75t_R INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_L INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_R INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_L XNOR2x1_ASAP7_75t_L
