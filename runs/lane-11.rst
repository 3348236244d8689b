Run lane-11
===========

State ``5bff7e1a5c8a8b0a``, outline 220.752 x 136.000 um, 94654 cells of 14736.1 um2, utilization 0.649, final overflow 0.0963. Slacks are at the slow corner in ps, with placement parasitics and ideal clocks.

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
     - -6.9
   * - 3_3_place_gp
     - capture
     - -179.2
     - -18770.0
     - -6.9
   * - 3_3_place_gp
     - mbist
     - -179.2
     - -18770.0
     - -6.9
   * - 3_3_place_gp
     - shift
     - 833.5
     - 0.0
     - -6.9
   * - 3_place
     - func
     - -0.6
     - -1.1
     - -6.8
   * - 3_place
     - capture
     - -0.6
     - -1.1
     - -6.8
   * - 3_place
     - mbist
     - -0.6
     - -1.1
     - -6.8
   * - 3_place
     - shift
     - 1016.4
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
     - -0.6
     - ``u_carrier.u_phase_estimator.unwrapped[0]$_DFFE_PP_``
     - ``u_carrier.u_derotator.u_phases.indices[47]$_DFF_P_``
     - INVx2_ASAP7_75t_SL AO32x1_ASAP7_75t_SL NAND2x1_ASAP7_75t_SL MAJx2_ASAP7_75t_L MAJx2_ASAP7_75t_R MAJx2_ASAP7_75t_L OA21x2_ASAP7_75t_L OA222x2_ASAP7_75t_L OAI22x1_ASAP7_75t_R FAx1_ASAP7_75t_L OA332x1_ASAP7_75t_L FAx1_ASAP7_75t_L INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_L INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_L INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_L XNOR2x1_ASAP7_75t_L
   * - func
     - -0.6
     - ``u_carrier.u_phase_estimator.unwrapped[0]$_DFFE_PP_``
     - ``u_carrier.u_derotator.u_phases.indices[111]$_DFF_P_``
     - INVx2_ASAP7_75t_SL AO32x1_ASAP7_75t_SL NAND2x1_ASAP7_75t_SL MAJx2_ASAP7_75t_L MAJx2_ASAP7_75t_R MAJx2_ASAP7_75t_L OA21x2_ASAP7_75t_L OA222x2_ASAP7_75t_L OAI22x1_ASAP7_75t_R FAx1_ASAP7_75t_L OA332x1_ASAP7_75t_L FAx1_ASAP7_75t_L INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_L INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_L INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_L XNOR2x1_ASAP7_75t_L
   * - func
     - 0.1
     - ``u_carrier.u_phase_estimator.u_angle.y[10][16]$_DFF_P_``
     - ``u_carrier.u_phase_estimator.u_angle.y[11][15]$_DFF_P_``
     - INVx3_ASAP7_75t_SL AO22x1_ASAP7_75t_L FAx1_ASAP7_75t_L MAJx2_ASAP7_75t_SL FAx1_ASAP7_75t_L INVx1_ASAP7_75t_SL MAJx2_ASAP7_75t_SL FAx1_ASAP7_75t_L INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_L AO22x1_ASAP7_75t_SL MAJx2_ASAP7_75t_SL AOI21x1_ASAP7_75t_SL FAx1_ASAP7_75t_L INVx1_ASAP7_75t_SL XNOR2x1_ASAP7_75t_L
   * - capture
     - -0.6
     - ``u_carrier.u_phase_estimator.unwrapped[0]$_DFFE_PP_``
     - ``u_carrier.u_derotator.u_phases.indices[47]$_DFF_P_``
     - INVx2_ASAP7_75t_SL AO32x1_ASAP7_75t_SL NAND2x1_ASAP7_75t_SL MAJx2_ASAP7_75t_L MAJx2_ASAP7_75t_R MAJx2_ASAP7_75t_L OA21x2_ASAP7_75t_L OA222x2_ASAP7_75t_L OAI22x1_ASAP7_75t_R FAx1_ASAP7_75t_L OA332x1_ASAP7_75t_L FAx1_ASAP7_75t_L INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_L INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_L INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_L XNOR2x1_ASAP7_75t_L
   * - capture
     - -0.6
     - ``u_carrier.u_phase_estimator.unwrapped[0]$_DFFE_PP_``
     - ``u_carrier.u_derotator.u_phases.indices[111]$_DFF_P_``
     - INVx2_ASAP7_75t_SL AO32x1_ASAP7_75t_SL NAND2x1_ASAP7_75t_SL MAJx2_ASAP7_75t_L MAJx2_ASAP7_75t_R MAJx2_ASAP7_75t_L OA21x2_ASAP7_75t_L OA222x2_ASAP7_75t_L OAI22x1_ASAP7_75t_R FAx1_ASAP7_75t_L OA332x1_ASAP7_75t_L FAx1_ASAP7_75t_L INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_L INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_L INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_L XNOR2x1_ASAP7_75t_L
   * - capture
     - 0.1
     - ``u_carrier.u_phase_estimator.u_angle.y[10][16]$_DFF_P_``
     - ``u_carrier.u_phase_estimator.u_angle.y[11][15]$_DFF_P_``
     - INVx3_ASAP7_75t_SL AO22x1_ASAP7_75t_L FAx1_ASAP7_75t_L MAJx2_ASAP7_75t_SL FAx1_ASAP7_75t_L INVx1_ASAP7_75t_SL MAJx2_ASAP7_75t_SL FAx1_ASAP7_75t_L INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_L AO22x1_ASAP7_75t_SL MAJx2_ASAP7_75t_SL AOI21x1_ASAP7_75t_SL FAx1_ASAP7_75t_L INVx1_ASAP7_75t_SL XNOR2x1_ASAP7_75t_L
   * - mbist
     - -0.6
     - ``u_carrier.u_phase_estimator.unwrapped[0]$_DFFE_PP_``
     - ``u_carrier.u_derotator.u_phases.indices[47]$_DFF_P_``
     - INVx2_ASAP7_75t_SL AO32x1_ASAP7_75t_SL NAND2x1_ASAP7_75t_SL MAJx2_ASAP7_75t_L MAJx2_ASAP7_75t_R MAJx2_ASAP7_75t_L OA21x2_ASAP7_75t_L OA222x2_ASAP7_75t_L OAI22x1_ASAP7_75t_R FAx1_ASAP7_75t_L OA332x1_ASAP7_75t_L FAx1_ASAP7_75t_L INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_L INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_L INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_L XNOR2x1_ASAP7_75t_L
   * - mbist
     - -0.6
     - ``u_carrier.u_phase_estimator.unwrapped[0]$_DFFE_PP_``
     - ``u_carrier.u_derotator.u_phases.indices[111]$_DFF_P_``
     - INVx2_ASAP7_75t_SL AO32x1_ASAP7_75t_SL NAND2x1_ASAP7_75t_SL MAJx2_ASAP7_75t_L MAJx2_ASAP7_75t_R MAJx2_ASAP7_75t_L OA21x2_ASAP7_75t_L OA222x2_ASAP7_75t_L OAI22x1_ASAP7_75t_R FAx1_ASAP7_75t_L OA332x1_ASAP7_75t_L FAx1_ASAP7_75t_L INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_L INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_L INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_L XNOR2x1_ASAP7_75t_L
   * - mbist
     - 0.1
     - ``u_carrier.u_phase_estimator.u_angle.y[10][16]$_DFF_P_``
     - ``u_carrier.u_phase_estimator.u_angle.y[11][15]$_DFF_P_``
     - INVx3_ASAP7_75t_SL AO22x1_ASAP7_75t_L FAx1_ASAP7_75t_L MAJx2_ASAP7_75t_SL FAx1_ASAP7_75t_L INVx1_ASAP7_75t_SL MAJx2_ASAP7_75t_SL FAx1_ASAP7_75t_L INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_L AO22x1_ASAP7_75t_SL MAJx2_ASAP7_75t_SL AOI21x1_ASAP7_75t_SL FAx1_ASAP7_75t_L INVx1_ASAP7_75t_SL XNOR2x1_ASAP7_75t_L

Routed lane, kept registers and the denser M5 straps
----------------------------------------------------

Synthesis with every register kept gave 90,449 cells (from 84,804), and the
outline grew to 220.752 x 136 um. Sign-off on the routed lane, for the
changed checks only:

.. list-table::
   :header-rows: 1

   * - check
     - lane-10
     - lane-11
   * - static IR drop, VDD and VSS
     - 1.38%, 1.13%
     - 0.68%, 0.54% (limit 0.8%)
   * - registers unmatched by the comparison with the RTL
     - 3,528
     - 250, all in the two CORDIC angle units
   * - power at the workload (TT)
     - 143.1 mW
     - 146.9 mW

The 250 registers are the stages after the early-angle table, whose
constant bits synthesis carries into the later stages. They are listed
under ``[[retimed]]`` in ``signoff/cpr_lane.toml``, and the equivalence check
proves the whole netlist against the RTL.

The routed repair of this run read both corners in one session and repaired
9 ps of hold at FF that sign-off does not see; its buffers left the inputs
14.6 ps short at SS. It now reads the slow corner alone (run lane-13).
