Sign-off of the top, run top-10
===============================

Excerpt of the whole sign-off run of ``cpr_top`` on the routed top of run top-10 (flow at commit ``6fb6799``), with the lanes of run lane-14. The status line of each check, the failing items (cut at 200 characters) and the verdict.

::

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 33 s
   PASS  size         2 of 2 items passed, 33 s
   PASS  structure    7 of 7 items passed, 39 s
   PASS  design       14 of 14 items passed, 72 s
   PASS  equiv        6 of 6 items passed, 121 s
   FAIL  crossings    16 of 17 items passed, 153 s
   PASS  grid         7 of 7 items passed, 162 s
   PASS  parasitics   3 of 3 items passed, 181 s
   PASS  rtl          6 of 6 items passed, 182 s
   OPEN  electrical   30 of 31 items passed, 194 s
   PASS  corners      20 of 20 items passed, 195 s
   FAIL  slack        117 of 120 items passed, 196 s
   PASS  bench        16 of 16 items passed, 215 s
   PASS  macros       11 of 11 items passed, 236 s
   PASS  gatesim      22 of 22 items passed, 262 s
   PASS  power        4 of 4 items passed, 282 s
   PASS  coverage     3 of 3 items passed, 326 s
   OPEN  clocks       37 of 49 items passed, 612 s
   PASS  constrained  40 of 40 items passed, 636 s
   PASS  exceptions   3 of 3 items passed, 636 s
   PASS  sdc          54 of 54 items passed, 651 s
   PASS  routing      6 of 6 items passed, 688 s
   FAIL  ir           2 of 3 items passed, 824 s
   PASS  mutants      2 of 2 items passed, 833 s
   FAIL  lvs          6 of 7 items passed, 1066 s
   OPEN  drc          3 of 4 items passed, 1798 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL cpr_top (not signed off): 22 passed; failed: crossings, ir, lvs, slack; open: drc, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record

Failing items:

::

   fail pending/*: nothing fails under the pending row cpr_top:crossings: remove the row
   fail port_buffers: 1 ports meet logic with no buffer or pad between: lane_valid[3] [open: port_buffers: ring_clk meets the ring node's clock mux with no buffer between (run top-09)]
   fail hold/shift/FF: -0.011497 ns (at least 0), u_ring_node.core_request$_DFFE_PP_/QN to u_lane_registers.u_request_sync.first_stage$_DFF_P_/D; 21 of 13807 endpoints miss, by 0.03097 ns in all
   fail setup/capture/SS: -0.007191 ns (at least 0), ring_in_data[34] to u_ring_node.packet_core$_DFF_P_/D; 2 of 5994 endpoints miss, by 0.01195 ns in all
   fail hold/capture/FF: -0.011497 ns (at least 0), u_ring_node.core_request$_DFFE_PP_/QN to u_lane_registers.u_request_sync.first_stage$_DFF_P_/D; 21 of 5919 endpoints miss, by 0.03097 ns in all
   fail port_skew/func/SS/core_clk: 0.064061 ns (at most 0.03545), u_fec_output.fec_data[276]$_DFF_P_/CLK at 0.5287, mean 0.4646; 68 of 1252 port registers over [open: port register skew 54.4 ps at SS ag
   fail port_skew/func/TT/core_clk: 0.073725 ns (at most 0.03545), u_fec_output.fec_data[276]$_DFF_P_/CLK at 0.4254, mean 0.3517; 494 of 1252 port registers over [open: port register skew 54.4 ps at SS a
   fail port_skew/func/FF/core_clk: 0.078511 ns (at most 0.03545), u_fec_output.fec_data[276]$_DFF_P_/CLK at 0.3657, mean 0.2872; 499 of 1252 port registers over [open: port register skew 54.4 ps at SS a
   fail port_skew/capture/SS/core_clk: 0.063929 ns (at most 0.03545), u_fec_output.fec_data[276]$_DFF_P_/CLK at 0.5287, mean 0.4648; 53 of 1353 port registers over [open: port register skew 54.4 ps at SS
   fail port_skew/capture/TT/core_clk: 0.074753 ns (at most 0.03545), u_fec_output.fec_data[276]$_DFF_P_/CLK at 0.4254, mean 0.3507; 499 of 1353 port registers over [open: port register skew 54.4 ps at S
   fail port_skew/capture/FF/core_clk: 0.080257 ns (at most 0.03545), u_fec_output.fec_data[276]$_DFF_P_/CLK at 0.3657, mean 0.2855; 499 of 1353 port registers over [open: port register skew 54.4 ps at S
   fail port_skew/mbist/SS/core_clk: 0.064061 ns (at most 0.03545), u_fec_output.fec_data[276]$_DFF_P_/CLK at 0.5287, mean 0.4646; 68 of 1252 port registers over [open: port register skew 54.4 ps at SS a
   fail port_skew/mbist/TT/core_clk: 0.073725 ns (at most 0.03545), u_fec_output.fec_data[276]$_DFF_P_/CLK at 0.4254, mean 0.3517; 494 of 1252 port registers over [open: port register skew 54.4 ps at SS 
   fail port_skew/mbist/FF/core_clk: 0.078511 ns (at most 0.03545), u_fec_output.fec_data[276]$_DFF_P_/CLK at 0.3657, mean 0.2872; 499 of 1252 port registers over [open: port register skew 54.4 ps at SS 
   fail port_skew/tap/SS/core_clk: 0.064061 ns (at most 0.03545), u_fec_output.fec_data[276]$_DFF_P_/CLK at 0.5287, mean 0.4646; 68 of 1252 port registers over [open: port register skew 54.4 ps at SS aga
   fail port_skew/tap/TT/core_clk: 0.073725 ns (at most 0.03545), u_fec_output.fec_data[276]$_DFF_P_/CLK at 0.4254, mean 0.3517; 494 of 1252 port registers over [open: port register skew 54.4 ps at SS ag
   fail port_skew/tap/FF/core_clk: 0.078511 ns (at most 0.03545), u_fec_output.fec_data[276]$_DFF_P_/CLK at 0.3657, mean 0.2872; 499 of 1252 port registers over [open: port register skew 54.4 ps at SS ag
   fail pending/*: nothing fails under the pending row cpr_top:ir: remove the row
   fail shorts: 1 shorts: _05668_ to _05704_
   fail rule/V6.S.1-2-3: 52 of 'Min. spacing between V6 : 45nm' at (52.70, 293.48) in cpr_top, (52.70, 293.68) in cpr_top, (52.36, 293.68) in cpr_top and 49 more; stock blocks have none (in the grid's vi
