Run lane-05
===========

State ``0a6a229bc666f12d``, 114571 cells of 18383.0 um2, utilization 0.652, final overflow 0.0949. Slacks are at the slow corner in ps, with placement parasitics and ideal clocks.

.. list-table::
   :header-rows: 1

   * - stage
     - mode
     - setup WNS
     - setup TNS
     - hold WNS
   * - 3_3_place_gp
     - func
     - -61.8
     - -6578.0
     - -6.8
   * - 3_3_place_gp
     - capture
     - -61.8
     - -6578.0
     - -6.8
   * - 3_3_place_gp
     - mbist
     - -61.8
     - -6578.0
     - -6.8
   * - 3_3_place_gp
     - shift
     - 1228.9
     - 0.0
     - -6.8
   * - 3_place
     - func
     - 1.8
     - 0.0
     - -6.8
   * - 3_place
     - capture
     - 1.8
     - 0.0
     - -6.8
   * - 3_place
     - mbist
     - 1.8
     - 0.0
     - -6.8
   * - 3_place
     - shift
     - 1258.7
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
     - -61.8
     - ``u_carrier.u_phase_estimator.u_angle.y[3][4]$_DFF_P_``
     - ``u_carrier.u_phase_estimator.u_angle.x[4][15]$_DFF_P_``
     - INVx1_ASAP7_75t_L MAJx2_ASAP7_75t_L AO32x1_ASAP7_75t_L MAJx2_ASAP7_75t_L FAx1_ASAP7_75t_L INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_L INVx1_ASAP7_75t_SL MAJx2_ASAP7_75t_L FAx1_ASAP7_75t_L NAND2x1_ASAP7_75t_SL NOR2x1_ASAP7_75t_L XNOR2x1_ASAP7_75t_L
   * - func
     - -53.7
     - ``u_release.turns[14]$_DFF_P_``
     - ``u_release.out_data[187]$_DFF_P_``
     - INVx1_ASAP7_75t_L AND2x2_ASAP7_75t_R INVx1_ASAP7_75t_R OA332x1_ASAP7_75t_R INVx1_ASAP7_75t_R AO21x1_ASAP7_75t_R
   * - func
     - -46.7
     - ``u_carrier.u_phase_estimator.u_angle.y[3][4]$_DFF_P_``
     - ``u_carrier.u_phase_estimator.u_angle.x[4][14]$_DFF_P_``
     - INVx1_ASAP7_75t_L MAJx2_ASAP7_75t_L AO32x1_ASAP7_75t_L MAJx2_ASAP7_75t_L FAx1_ASAP7_75t_L INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_L INVx1_ASAP7_75t_SL MAJx2_ASAP7_75t_L FAx1_ASAP7_75t_L NAND2x1_ASAP7_75t_SL NOR2x1_ASAP7_75t_L AOI21x1_ASAP7_75t_R
   * - capture
     - -61.8
     - ``u_carrier.u_phase_estimator.u_angle.y[3][4]$_DFF_P_``
     - ``u_carrier.u_phase_estimator.u_angle.x[4][15]$_DFF_P_``
     - INVx1_ASAP7_75t_L MAJx2_ASAP7_75t_L AO32x1_ASAP7_75t_L MAJx2_ASAP7_75t_L FAx1_ASAP7_75t_L INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_L INVx1_ASAP7_75t_SL MAJx2_ASAP7_75t_L FAx1_ASAP7_75t_L NAND2x1_ASAP7_75t_SL NOR2x1_ASAP7_75t_L XNOR2x1_ASAP7_75t_L
   * - capture
     - -53.7
     - ``u_release.turns[14]$_DFF_P_``
     - ``u_release.out_data[187]$_DFF_P_``
     - INVx1_ASAP7_75t_L AND2x2_ASAP7_75t_R INVx1_ASAP7_75t_R OA332x1_ASAP7_75t_R INVx1_ASAP7_75t_R AO21x1_ASAP7_75t_R
   * - capture
     - -46.7
     - ``u_carrier.u_phase_estimator.u_angle.y[3][4]$_DFF_P_``
     - ``u_carrier.u_phase_estimator.u_angle.x[4][14]$_DFF_P_``
     - INVx1_ASAP7_75t_L MAJx2_ASAP7_75t_L AO32x1_ASAP7_75t_L MAJx2_ASAP7_75t_L FAx1_ASAP7_75t_L INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_L INVx1_ASAP7_75t_SL MAJx2_ASAP7_75t_L FAx1_ASAP7_75t_L NAND2x1_ASAP7_75t_SL NOR2x1_ASAP7_75t_L AOI21x1_ASAP7_75t_R
   * - mbist
     - -61.8
     - ``u_carrier.u_phase_estimator.u_angle.y[3][4]$_DFF_P_``
     - ``u_carrier.u_phase_estimator.u_angle.x[4][15]$_DFF_P_``
     - INVx1_ASAP7_75t_L MAJx2_ASAP7_75t_L AO32x1_ASAP7_75t_L MAJx2_ASAP7_75t_L FAx1_ASAP7_75t_L INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_L INVx1_ASAP7_75t_SL MAJx2_ASAP7_75t_L FAx1_ASAP7_75t_L NAND2x1_ASAP7_75t_SL NOR2x1_ASAP7_75t_L XNOR2x1_ASAP7_75t_L
   * - mbist
     - -53.7
     - ``u_release.turns[14]$_DFF_P_``
     - ``u_release.out_data[187]$_DFF_P_``
     - INVx1_ASAP7_75t_L AND2x2_ASAP7_75t_R INVx1_ASAP7_75t_R OA332x1_ASAP7_75t_R INVx1_ASAP7_75t_R AO21x1_ASAP7_75t_R
   * - mbist
     - -46.7
     - ``u_carrier.u_phase_estimator.u_angle.y[3][4]$_DFF_P_``
     - ``u_carrier.u_phase_estimator.u_angle.x[4][14]$_DFF_P_``
     - INVx1_ASAP7_75t_L MAJx2_ASAP7_75t_L AO32x1_ASAP7_75t_L MAJx2_ASAP7_75t_L FAx1_ASAP7_75t_L INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_L INVx1_ASAP7_75t_SL MAJx2_ASAP7_75t_L FAx1_ASAP7_75t_L NAND2x1_ASAP7_75t_SL NOR2x1_ASAP7_75t_L AOI21x1_ASAP7_75t_R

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
     - 1.8
     - ``g_column[5].u_column.g_offset[0].u_count.quad_count[2][1]$_DFF_P_``
     - ``g_column[5].u_column.g_offset[0].u_count.count[6]$_DFF_P_``
     - FAx1_ASAP7_75t_L FAx1_ASAP7_75t_R OR2x2_ASAP7_75t_L FAx1_ASAP7_75t_R INVx1_ASAP7_75t_L FAx1_ASAP7_75t_R INVx1_ASAP7_75t_L FAx1_ASAP7_75t_R INVx1_ASAP7_75t_L FAx1_ASAP7_75t_R INVx1_ASAP7_75t_L FAx1_ASAP7_75t_R
   * - func
     - 3.0
     - ``u_carrier.u_phase_accumulator.frequency[10]$_SDFFE_PP0P_``
     - ``stat_frequency[10]``
     - BUFx6f_ASAP7_75t_SL INVx6_ASAP7_75t_SL
   * - func
     - 4.7
     - ``u_carrier.u_derotator.product_symbols[41]$_DFF_P_``
     - ``u_carrier.u_derotator.rotation[2].u_multiplier.product[0].u_partial.saved_sum[7]$_DFF_P_``
     - INVx2_ASAP7_75t_SL OA211x2_ASAP7_75t_L INVx1_ASAP7_75t_L AO332x1_ASAP7_75t_R FAx1_ASAP7_75t_R
   * - capture
     - 1.8
     - ``g_column[5].u_column.g_offset[0].u_count.quad_count[2][1]$_DFF_P_``
     - ``g_column[5].u_column.g_offset[0].u_count.count[6]$_DFF_P_``
     - FAx1_ASAP7_75t_L FAx1_ASAP7_75t_R OR2x2_ASAP7_75t_L FAx1_ASAP7_75t_R INVx1_ASAP7_75t_L FAx1_ASAP7_75t_R INVx1_ASAP7_75t_L FAx1_ASAP7_75t_R INVx1_ASAP7_75t_L FAx1_ASAP7_75t_R INVx1_ASAP7_75t_L FAx1_ASAP7_75t_R
   * - capture
     - 3.0
     - ``u_carrier.u_phase_accumulator.frequency[10]$_SDFFE_PP0P_``
     - ``stat_frequency[10]``
     - BUFx6f_ASAP7_75t_SL INVx6_ASAP7_75t_SL
   * - capture
     - 4.7
     - ``u_carrier.u_derotator.product_symbols[41]$_DFF_P_``
     - ``u_carrier.u_derotator.rotation[2].u_multiplier.product[0].u_partial.saved_sum[7]$_DFF_P_``
     - INVx2_ASAP7_75t_SL OA211x2_ASAP7_75t_L INVx1_ASAP7_75t_L AO332x1_ASAP7_75t_R FAx1_ASAP7_75t_R
   * - mbist
     - 1.8
     - ``g_column[5].u_column.g_offset[0].u_count.quad_count[2][1]$_DFF_P_``
     - ``g_column[5].u_column.g_offset[0].u_count.count[6]$_DFF_P_``
     - FAx1_ASAP7_75t_L FAx1_ASAP7_75t_R OR2x2_ASAP7_75t_L FAx1_ASAP7_75t_R INVx1_ASAP7_75t_L FAx1_ASAP7_75t_R INVx1_ASAP7_75t_L FAx1_ASAP7_75t_R INVx1_ASAP7_75t_L FAx1_ASAP7_75t_R INVx1_ASAP7_75t_L FAx1_ASAP7_75t_R
   * - mbist
     - 3.0
     - ``u_carrier.u_phase_accumulator.frequency[10]$_SDFFE_PP0P_``
     - ``stat_frequency[10]``
     - BUFx6f_ASAP7_75t_SL INVx6_ASAP7_75t_SL
   * - mbist
     - 4.7
     - ``u_carrier.u_derotator.product_symbols[41]$_DFF_P_``
     - ``u_carrier.u_derotator.rotation[2].u_multiplier.product[0].u_partial.saved_sum[7]$_DFF_P_``
     - INVx2_ASAP7_75t_SL OA211x2_ASAP7_75t_L INVx1_ASAP7_75t_L AO332x1_ASAP7_75t_R FAx1_ASAP7_75t_R
