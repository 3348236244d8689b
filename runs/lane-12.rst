Run lane-12
===========

State ``9e341b1a2cfc07cb``, outline 220.752 x 136.000 um, 94743 cells of 14777.0 um2, utilization 0.650, final overflow 0.0963. Slacks are at the slow corner in ps, with placement parasitics and ideal clocks.

.. list-table::
   :header-rows: 1

   * - stage
     - mode
     - setup WNS
     - setup TNS
     - hold WNS
   * - 3_3_place_gp
     - func
     - -179.2
     - -18770.0
     - 29.7
   * - 3_3_place_gp
     - capture
     - -179.2
     - -18770.0
     - 29.7
   * - 3_3_place_gp
     - mbist
     - -179.2
     - -18770.0
     - 29.7
   * - 3_3_place_gp
     - shift
     - 833.5
     - 0.0
     - -6.9
   * - 3_place
     - func
     - -2.4
     - -2.4
     - 30.4
   * - 3_place
     - capture
     - -2.4
     - -2.4
     - 30.4
   * - 3_place
     - mbist
     - -2.4
     - -2.4
     - 30.4
   * - 3_place
     - shift
     - 1020.0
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
     - -179.2
     - ``run_rst_n[2]$_SDFF_PP0_``
     - ``u_release.active_index[2]$_DFFE_PP_``
     - INVx1_ASAP7_75t_R AND2x2_ASAP7_75t_R INVx1_ASAP7_75t_R AND4x1_ASAP7_75t_R AO21x1_ASAP7_75t_R
   * - func
     - -178.9
     - ``run_rst_n[2]$_SDFF_PP0_``
     - ``u_release.active_index[7]$_DFFE_PP_``
     - INVx1_ASAP7_75t_R AND2x2_ASAP7_75t_R INVx1_ASAP7_75t_R AND4x1_ASAP7_75t_R AO21x1_ASAP7_75t_R
   * - func
     - -154.6
     - ``run_rst_n[2]$_SDFF_PP0_``
     - ``u_release.active_index[5]$_DFFE_PP_``
     - INVx1_ASAP7_75t_R AND2x2_ASAP7_75t_R INVx1_ASAP7_75t_R AO32x1_ASAP7_75t_R
   * - capture
     - -179.2
     - ``run_rst_n[2]$_SDFF_PP0_``
     - ``u_release.active_index[2]$_DFFE_PP_``
     - INVx1_ASAP7_75t_R AND2x2_ASAP7_75t_R INVx1_ASAP7_75t_R AND4x1_ASAP7_75t_R AO21x1_ASAP7_75t_R
   * - capture
     - -178.9
     - ``run_rst_n[2]$_SDFF_PP0_``
     - ``u_release.active_index[7]$_DFFE_PP_``
     - INVx1_ASAP7_75t_R AND2x2_ASAP7_75t_R INVx1_ASAP7_75t_R AND4x1_ASAP7_75t_R AO21x1_ASAP7_75t_R
   * - capture
     - -154.6
     - ``run_rst_n[2]$_SDFF_PP0_``
     - ``u_release.active_index[5]$_DFFE_PP_``
     - INVx1_ASAP7_75t_R AND2x2_ASAP7_75t_R INVx1_ASAP7_75t_R AO32x1_ASAP7_75t_R
   * - mbist
     - -179.2
     - ``run_rst_n[2]$_SDFF_PP0_``
     - ``u_release.active_index[2]$_DFFE_PP_``
     - INVx1_ASAP7_75t_R AND2x2_ASAP7_75t_R INVx1_ASAP7_75t_R AND4x1_ASAP7_75t_R AO21x1_ASAP7_75t_R
   * - mbist
     - -178.9
     - ``run_rst_n[2]$_SDFF_PP0_``
     - ``u_release.active_index[7]$_DFFE_PP_``
     - INVx1_ASAP7_75t_R AND2x2_ASAP7_75t_R INVx1_ASAP7_75t_R AND4x1_ASAP7_75t_R AO21x1_ASAP7_75t_R
   * - mbist
     - -154.6
     - ``run_rst_n[2]$_SDFF_PP0_``
     - ``u_release.active_index[5]$_DFFE_PP_``
     - INVx1_ASAP7_75t_R AND2x2_ASAP7_75t_R INVx1_ASAP7_75t_R AO32x1_ASAP7_75t_R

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
     - -2.4
     - ``u_release.out_data[94]$_DFF_P_``
     - ``out_data[94]``
     - INVx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL
   * - func
     - 3.2
     - ``u_carrier.u_phase_estimator.u_word_imaginary.quarter_sums[1]$_DFF_P_``
     - ``u_carrier.u_phase_estimator.u_word_imaginary.out_sum[9]$_DFF_P_``
     - BUFx2_ASAP7_75t_SL FAx1_ASAP7_75t_L INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_L INVx1_ASAP7_75t_SL NOR2x1_ASAP7_75t_SL FAx1_ASAP7_75t_L INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_L INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_L FAx1_ASAP7_75t_SL INVx2_ASAP7_75t_SL FAx1_ASAP7_75t_L INVx1_ASAP7_75t_SL
   * - func
     - 3.4
     - ``u_carrier.u_phase_estimator.u_angle.x[5][5]$_DFF_P_``
     - ``u_carrier.u_phase_estimator.u_angle.y[6][15]$_DFF_P_``
     - OR2x2_ASAP7_75t_L INVx1_ASAP7_75t_L AO21x1_ASAP7_75t_L FAx1_ASAP7_75t_L INVx1_ASAP7_75t_SL MAJx2_ASAP7_75t_SL FAx1_ASAP7_75t_L INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_L INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_L INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_L FAx1_ASAP7_75t_SL INVx2_ASAP7_75t_SL MAJx2_ASAP7_75t_SL AO21x1_ASAP7_75t_SL AOI21x1_ASAP7_75t_SL OA21x2_ASAP7_75t_SL MAJx2_ASAP7_75t_SL FAx1_ASAP7_75t_L
   * - capture
     - -2.4
     - ``u_release.out_data[94]$_DFF_P_``
     - ``out_data[94]``
     - INVx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL
   * - capture
     - 3.2
     - ``u_carrier.u_phase_estimator.u_word_imaginary.quarter_sums[1]$_DFF_P_``
     - ``u_carrier.u_phase_estimator.u_word_imaginary.out_sum[9]$_DFF_P_``
     - BUFx2_ASAP7_75t_SL FAx1_ASAP7_75t_L INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_L INVx1_ASAP7_75t_SL NOR2x1_ASAP7_75t_SL FAx1_ASAP7_75t_L INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_L INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_L FAx1_ASAP7_75t_SL INVx2_ASAP7_75t_SL FAx1_ASAP7_75t_L INVx1_ASAP7_75t_SL
   * - capture
     - 3.4
     - ``u_carrier.u_phase_estimator.u_angle.x[5][5]$_DFF_P_``
     - ``u_carrier.u_phase_estimator.u_angle.y[6][15]$_DFF_P_``
     - OR2x2_ASAP7_75t_L INVx1_ASAP7_75t_L AO21x1_ASAP7_75t_L FAx1_ASAP7_75t_L INVx1_ASAP7_75t_SL MAJx2_ASAP7_75t_SL FAx1_ASAP7_75t_L INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_L INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_L INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_L FAx1_ASAP7_75t_SL INVx2_ASAP7_75t_SL MAJx2_ASAP7_75t_SL AO21x1_ASAP7_75t_SL AOI21x1_ASAP7_75t_SL OA21x2_ASAP7_75t_SL MAJx2_ASAP7_75t_SL FAx1_ASAP7_75t_L
   * - mbist
     - -2.4
     - ``u_release.out_data[94]$_DFF_P_``
     - ``out_data[94]``
     - INVx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL
   * - mbist
     - 3.2
     - ``u_carrier.u_phase_estimator.u_word_imaginary.quarter_sums[1]$_DFF_P_``
     - ``u_carrier.u_phase_estimator.u_word_imaginary.out_sum[9]$_DFF_P_``
     - BUFx2_ASAP7_75t_SL FAx1_ASAP7_75t_L INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_L INVx1_ASAP7_75t_SL NOR2x1_ASAP7_75t_SL FAx1_ASAP7_75t_L INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_L INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_L FAx1_ASAP7_75t_SL INVx2_ASAP7_75t_SL FAx1_ASAP7_75t_L INVx1_ASAP7_75t_SL
   * - mbist
     - 3.4
     - ``u_carrier.u_phase_estimator.u_angle.x[5][5]$_DFF_P_``
     - ``u_carrier.u_phase_estimator.u_angle.y[6][15]$_DFF_P_``
     - OR2x2_ASAP7_75t_L INVx1_ASAP7_75t_L AO21x1_ASAP7_75t_L FAx1_ASAP7_75t_L INVx1_ASAP7_75t_SL MAJx2_ASAP7_75t_SL FAx1_ASAP7_75t_L INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_L INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_L INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_L FAx1_ASAP7_75t_SL INVx2_ASAP7_75t_SL MAJx2_ASAP7_75t_SL AO21x1_ASAP7_75t_SL AOI21x1_ASAP7_75t_SL OA21x2_ASAP7_75t_SL MAJx2_ASAP7_75t_SL FAx1_ASAP7_75t_L

Routed lane with scan inputs cut outside shift
-----------------------------------------------

This trial cut the lane's ``scan_in`` and ``scan_out`` paths outside shift.
It left the first flop of each chain with an unconstrained SI pin (8 ends),
and the routed repair, taken back by the tool, still ended 50 ps worse once
routed again (+14.6 ps before, -35.8 ps after, in its own session). The cut
was dropped, and the repair stage now keeps the routed database when a
repair ends worse. The placement, clock tree and routing of this run were
not used further.
