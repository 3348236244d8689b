Run lane-14
===========

Three changes to the lane, each from a top-level report of run top-09:

- The M4 to M5 supply vias on the frame macros' pins are swapped after the
  grid for a via of the lane's own with a 72 nm M4 landing and one
  216 x 24 nm cut (flow/cpr_lane/supply_vias.tcl, 3,080 vias), which stays
  inside the 96 nm pin and is an odd multiple of 24 nm (M4.W.3).
- ``core_clk`` stands on the second M6 track of the south edge, since the
  router's via to it on the lowest track reached 11 nm below the die.
- The view gives each M6 supply strap as pin segments centred on the top's
  lane-aligned M7 straps (861 segments), for the top's IR analysis.

Routed: no router marker, setup +4.2 ps at SS and hold +4.4 ps at FF in the
flow's timer, every mode. The lane's whole sign-off passes
(runs/signoff-lane-14.rst), with IR 0.632% (VDD) and 0.558% (VSS) against
0.8%, from 0.68% and 0.56% in run lane-13: the single cut on the frame
macros' vias did not show.

State ``ebcf1d92fff1e2f3``, outline 220.752 x 136.000 um, 94684 cells of 14769.6 um2, utilization 0.650, final overflow 0.0965. Slacks are at the slow corner in ps, with placement parasitics and ideal clocks.

.. list-table::
   :header-rows: 1

   * - stage
     - mode
     - setup WNS
     - setup TNS
     - hold WNS
   * - 3_3_place_gp
     - func
     - -57.5
     - -4991.9
     - -6.9
   * - 3_3_place_gp
     - capture
     - -57.5
     - -4991.9
     - -6.9
   * - 3_3_place_gp
     - mbist
     - -57.5
     - -4991.9
     - -6.9
   * - 3_3_place_gp
     - shift
     - 1193.9
     - 0.0
     - -6.9
   * - 3_place
     - func
     - 3.9
     - 0.0
     - -6.8
   * - 3_place
     - capture
     - 3.9
     - 0.0
     - -6.8
   * - 3_place
     - mbist
     - 3.9
     - 0.0
     - -6.8
   * - 3_place
     - shift
     - 1209.3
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
     - -57.5
     - ``u_carrier.u_derotator.rotation[0].u_multiplier.product[3].u_partial.saved_sum[7]$_DFF_P_``
     - ``u_carrier.u_derotator.rotation[0].u_multiplier.out_imaginary[7]$_DFF_P_``
     - INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_L FAx1_ASAP7_75t_R INVxp67_ASAP7_75t_L FAx1_ASAP7_75t_R FAx1_ASAP7_75t_L FAx1_ASAP7_75t_R INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_R INVxp67_ASAP7_75t_SL FAx1_ASAP7_75t_R INVxp67_ASAP7_75t_SL FAx1_ASAP7_75t_R XNOR2x1_ASAP7_75t_R
   * - func
     - -53.9
     - ``g_column[0].u_column.g_offset[0].u_count.count[2]$_DFF_P_``
     - ``u_acquisition.level1_scores_q[4]$_DFF_P_``
     - AO32x1_ASAP7_75t_R OA332x1_ASAP7_75t_R OA21x2_ASAP7_75t_R INVxp33_ASAP7_75t_L OR4x1_ASAP7_75t_L OAI22x1_ASAP7_75t_R AO221x1_ASAP7_75t_R
   * - func
     - -53.9
     - ``g_column[0].u_column.g_offset[0].u_count.count[2]$_DFF_P_``
     - ``u_acquisition.level1_scores_q[3]$_DFF_P_``
     - AO32x1_ASAP7_75t_R OA332x1_ASAP7_75t_R OA21x2_ASAP7_75t_R INVxp33_ASAP7_75t_L OR4x1_ASAP7_75t_L OAI22x1_ASAP7_75t_R AO221x1_ASAP7_75t_R
   * - capture
     - -57.5
     - ``u_carrier.u_derotator.rotation[0].u_multiplier.product[3].u_partial.saved_sum[7]$_DFF_P_``
     - ``u_carrier.u_derotator.rotation[0].u_multiplier.out_imaginary[7]$_DFF_P_``
     - INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_L FAx1_ASAP7_75t_R INVxp67_ASAP7_75t_L FAx1_ASAP7_75t_R FAx1_ASAP7_75t_L FAx1_ASAP7_75t_R INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_R INVxp67_ASAP7_75t_SL FAx1_ASAP7_75t_R INVxp67_ASAP7_75t_SL FAx1_ASAP7_75t_R XNOR2x1_ASAP7_75t_R
   * - capture
     - -53.9
     - ``g_column[0].u_column.g_offset[0].u_count.count[2]$_DFF_P_``
     - ``u_acquisition.level1_scores_q[4]$_DFF_P_``
     - AO32x1_ASAP7_75t_R OA332x1_ASAP7_75t_R OA21x2_ASAP7_75t_R INVxp33_ASAP7_75t_L OR4x1_ASAP7_75t_L OAI22x1_ASAP7_75t_R AO221x1_ASAP7_75t_R
   * - capture
     - -53.9
     - ``g_column[0].u_column.g_offset[0].u_count.count[2]$_DFF_P_``
     - ``u_acquisition.level1_scores_q[3]$_DFF_P_``
     - AO32x1_ASAP7_75t_R OA332x1_ASAP7_75t_R OA21x2_ASAP7_75t_R INVxp33_ASAP7_75t_L OR4x1_ASAP7_75t_L OAI22x1_ASAP7_75t_R AO221x1_ASAP7_75t_R
   * - mbist
     - -57.5
     - ``u_carrier.u_derotator.rotation[0].u_multiplier.product[3].u_partial.saved_sum[7]$_DFF_P_``
     - ``u_carrier.u_derotator.rotation[0].u_multiplier.out_imaginary[7]$_DFF_P_``
     - INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_L FAx1_ASAP7_75t_R INVxp67_ASAP7_75t_L FAx1_ASAP7_75t_R FAx1_ASAP7_75t_L FAx1_ASAP7_75t_R INVx1_ASAP7_75t_SL FAx1_ASAP7_75t_R INVxp67_ASAP7_75t_SL FAx1_ASAP7_75t_R INVxp67_ASAP7_75t_SL FAx1_ASAP7_75t_R XNOR2x1_ASAP7_75t_R
   * - mbist
     - -53.9
     - ``g_column[0].u_column.g_offset[0].u_count.count[2]$_DFF_P_``
     - ``u_acquisition.level1_scores_q[4]$_DFF_P_``
     - AO32x1_ASAP7_75t_R OA332x1_ASAP7_75t_R OA21x2_ASAP7_75t_R INVxp33_ASAP7_75t_L OR4x1_ASAP7_75t_L OAI22x1_ASAP7_75t_R AO221x1_ASAP7_75t_R
   * - mbist
     - -53.9
     - ``g_column[0].u_column.g_offset[0].u_count.count[2]$_DFF_P_``
     - ``u_acquisition.level1_scores_q[3]$_DFF_P_``
     - AO32x1_ASAP7_75t_R OA332x1_ASAP7_75t_R OA21x2_ASAP7_75t_R INVxp33_ASAP7_75t_L OR4x1_ASAP7_75t_L OAI22x1_ASAP7_75t_R AO221x1_ASAP7_75t_R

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
     - 3.9
     - ``g_column[1].u_window.window[42]$_DFFE_PP_``
     - ``g_column[1].u_column.g_offset[7].u_count.group_count[3][2]$_DFF_P_``
     - INVx1_ASAP7_75t_SL AO32x1_ASAP7_75t_R FAx1_ASAP7_75t_R AND3x1_ASAP7_75t_R INVx1_ASAP7_75t_R OR3x1_ASAP7_75t_L OA21x2_ASAP7_75t_R
   * - func
     - 5.7
     - ``u_carrier.u_phase_estimator.rotation_sine[36]$_DFF_P_``
     - ``u_carrier.u_phase_estimator.rotation[4].u_multiplier.product[1].u_partial.saved_sum[7]$_DFF_P_``
     - INVx2_ASAP7_75t_SL AND2x2_ASAP7_75t_R FAx1_ASAP7_75t_R
   * - func
     - 5.7
     - ``g_column[0].u_window.window[47]$_DFFE_PP_``
     - ``g_column[0].u_column.g_offset[5].u_count.group_count[4][2]$_DFF_P_``
     - INVx1_ASAP7_75t_SL AO32x1_ASAP7_75t_R FAx1_ASAP7_75t_R AND3x1_ASAP7_75t_R INVx1_ASAP7_75t_R AO32x1_ASAP7_75t_R
   * - capture
     - 3.9
     - ``g_column[1].u_window.window[42]$_DFFE_PP_``
     - ``g_column[1].u_column.g_offset[7].u_count.group_count[3][2]$_DFF_P_``
     - INVx1_ASAP7_75t_SL AO32x1_ASAP7_75t_R FAx1_ASAP7_75t_R AND3x1_ASAP7_75t_R INVx1_ASAP7_75t_R OR3x1_ASAP7_75t_L OA21x2_ASAP7_75t_R
   * - capture
     - 5.7
     - ``u_carrier.u_phase_estimator.rotation_sine[36]$_DFF_P_``
     - ``u_carrier.u_phase_estimator.rotation[4].u_multiplier.product[1].u_partial.saved_sum[7]$_DFF_P_``
     - INVx2_ASAP7_75t_SL AND2x2_ASAP7_75t_R FAx1_ASAP7_75t_R
   * - capture
     - 5.7
     - ``g_column[0].u_window.window[47]$_DFFE_PP_``
     - ``g_column[0].u_column.g_offset[5].u_count.group_count[4][2]$_DFF_P_``
     - INVx1_ASAP7_75t_SL AO32x1_ASAP7_75t_R FAx1_ASAP7_75t_R AND3x1_ASAP7_75t_R INVx1_ASAP7_75t_R AO32x1_ASAP7_75t_R
   * - mbist
     - 3.9
     - ``g_column[1].u_window.window[42]$_DFFE_PP_``
     - ``g_column[1].u_column.g_offset[7].u_count.group_count[3][2]$_DFF_P_``
     - INVx1_ASAP7_75t_SL AO32x1_ASAP7_75t_R FAx1_ASAP7_75t_R AND3x1_ASAP7_75t_R INVx1_ASAP7_75t_R OR3x1_ASAP7_75t_L OA21x2_ASAP7_75t_R
   * - mbist
     - 5.7
     - ``u_carrier.u_phase_estimator.rotation_sine[36]$_DFF_P_``
     - ``u_carrier.u_phase_estimator.rotation[4].u_multiplier.product[1].u_partial.saved_sum[7]$_DFF_P_``
     - INVx2_ASAP7_75t_SL AND2x2_ASAP7_75t_R FAx1_ASAP7_75t_R
   * - mbist
     - 5.7
     - ``g_column[0].u_window.window[47]$_DFFE_PP_``
     - ``g_column[0].u_column.g_offset[5].u_count.group_count[4][2]$_DFF_P_``
     - INVx1_ASAP7_75t_SL AO32x1_ASAP7_75t_R FAx1_ASAP7_75t_R AND3x1_ASAP7_75t_R INVx1_ASAP7_75t_R AO32x1_ASAP7_75t_R
