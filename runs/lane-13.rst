Run lane-13
===========

The placement is that of lane-11 (same state); this run changed the clock
tree stage onward. The placement record follows, then the routed results.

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

Routed lane
-----------

Hold is repaired after the tree with a 3 ps margin (from 10). Each hold
buffer on an input costs about three times as much delay at SS as it gives
at FF, and at 10 ps the inputs took two each and missed setup by 11.5 ps at
SS. The routed repair reads the slow corner alone; it ended 4.7 ps worse in
its own session, so the routed database stands. The routed timing now runs
in the static timer from the netlist and parasitics, as sign-off does: the
layout tool's own session chose a different reference register for the port
budgets and read -12.8 ps on the outputs, the timer +4.2 ps and sign-off
+5.3 ps.

.. list-table::
   :header-rows: 1

   * - mode
     - setup WNS at SS
     - hold WNS at FF
   * - func, capture, mbist
     - +4.2 ps
     - +4.6 ps
   * - shift
     - +1036.3 ps
     - +4.6 ps

Tree: 218.7 to 244.7 ps of insertion, 26 ps of skew. Final: 99,215 cells
without taps and fill (3.3% SLVT), 15,265.7 um2 of cells and 4,213.4 um2 of
macros in a core of 29,214.8 um2, so 66.7% utilization. One router marker
remains: the router's via at the ``core_clk`` pin stands 11 nm below the die
edge. The equivalence check proves the routed netlist equal to the RTL in
36 s, and the scan chain trace and shift run pass on it (8 chains of 2,209
or 2,210 flops, 516 bits shifted with none wrong).
