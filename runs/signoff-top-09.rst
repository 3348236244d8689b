Sign-off of the top
====================

Excerpt of the whole sign-off run of ``cpr_top`` on the routed top of run
top-09, against the lane of run lane-13, with the status line of each check,
the failing items and the verdict. Rows of ``signoff/pending`` that the run
found empty (``cpr_top:slack`` and ``cpr_top:record``) have since been taken
out. The command writes its full reports to ``build/signoff/cpr_top``.

::

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 29 s
   PASS  placement    4 of 4 items passed, 29 s
   PASS  structure    7 of 7 items passed, 33 s
   PASS  design       14 of 14 items passed, 50 s
   PASS  grid         7 of 7 items passed, 142 s
   FAIL  crossings    15 of 16 items passed, 150 s
   OPEN  equiv        5 of 6 items passed, 163 s
   PASS  parasitics   3 of 3 items passed, 166 s
   FAIL  electrical   30 of 31 items passed, 169 s
   PASS  corners      20 of 20 items passed, 172 s
   FAIL  slack        120 of 121 items passed, 173 s
   PASS  bench        16 of 16 items passed, 279 s
   PASS  gatesim      22 of 22 items passed, 284 s
   PASS  macros       11 of 11 items passed, 288 s
   PASS  power        4 of 4 items passed, 330 s
   PASS  coverage     3 of 3 items passed, 374 s
   PASS  routing      6 of 6 items passed, 520 s
   OPEN  clocks       37 of 49 items passed, 847 s
   PASS  exceptions   3 of 3 items passed, 850 s
   PASS  constrained  40 of 40 items passed, 850 s
   PASS  sdc          54 of 54 items passed, 859 s
   OPEN  rtl          5 of 6 items passed, 909 s
   OPEN  ir           0 of 2 items passed, 941 s
   PASS  mutants      2 of 2 items passed, 1045 s
   PASS  lvs          7 of 7 items passed, 1296 s
   FAIL  drc          3 of 4 items passed, 2209 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   FAIL  record       0 of 1 items passed, 0 s
   SIGNOFF FAIL cpr_top (not signed off): 21 passed; failed: crossings, drc, slack, electrical, record; open: equiv, rtl, ir, clocks; not applicable: frozen, antenna, rebuilt, faults

Failing and open items, shortened:

::

   fail synchroniser/u_ring_node.core_request: u_lane_registers.ring_acknowledge to u_ring_node.u_acknowledge_sync.first_stage: stage 1 of 2 (u_ring_node.u_acknowledge_sync.first_stage) must feed one flip-flop of its own clock and nothing else, and feeds scan_lockup_22_clock, u_ring_node.u_acknowledge_
   fail macros: 32 of 2820 macro inputs differ from the synthesised netlist: u_lane3/scan_in[0], u_lane3/scan_in[1], u_lane3/scan_in[2], u_lane3/scan_in[3], u_lane3/scan_in[4] and 27 more [open: tool: [[inserted]] takes only the top's ports, so the lanes' scan_in pins, which the stitcher drives from lo
   fail port_buffers: 1 ports meet logic with no buffer or pad between: ring_clk
   fail pending/*: nothing fails under the pending row cpr_top:slack: remove the row
   fail port_skew/func/SS/core_clk: 0.054406 ns (at most 0.03545), u_fec_output.fec_data[710]$_DFF_P_/CLK at 0.4329, mean 0.3785; 237 of 1252 port registers over [open: port register skew 55 ps against 35.45 ps: the last FEC stage in the east strip is clocked about 55 ps after the mean of the top's reg
   fail port_skew/func/TT/core_clk: 0.055901 ns (at most 0.03545), u_fec_output.fec_data[682]$_DFF_P_/CLK at 0.3417, mean 0.2858; 237 of 1252 port registers over [open: port register skew 55 ps against 35.45 ps: the last FEC stage in the east strip is clocked about 55 ps after the mean of the top's reg
   fail port_skew/func/FF/core_clk: 0.05661 ns (at most 0.03545), u_fec_output.fec_data[682]$_DFF_P_/CLK at 0.29, mean 0.2334; 237 of 1252 port registers over [open: port register skew 55 ps against 35.45 ps: the last FEC stage in the east strip is clocked about 55 ps after the mean of the top's regist
   fail macros: 32 of 2820 macro inputs differ from the RTL: u_lane3/scan_in[0], u_lane3/scan_in[1], u_lane3/scan_in[2], u_lane3/scan_in[3], u_lane3/scan_in[4] and 27 more [open: tool: the same 32 lane scan_in pins as cpr_top:equiv]
   fail drop/VDD: 38.071 % (at most 1.6), 266 mV at u_lane2 (118.344, 73.506) [open: static drop of 38% on VDD and 69% on VSS at the lanes (limit 1.6%): the grid from the bumps through M9, M8 and M7 to the lanes' M6 pins does not carry their 0.59 W (run top-08)]
   fail drop/VSS: 68.77 % (at most 1.6), 481 mV at u_lane3 (407.112, 72.711) [open: static drop of 38% on VDD and 69% on VSS at the lanes (limit 1.6%): the grid from the bumps through M9, M8 and M7 to the lanes' M6 pins does not carry their 0.59 W (run top-08)]
   fail rule/M4.W.3: 2744 of 'M4 vertical width may not be an even integer multiple of its minimum width' at (442.51, 9.44) in cpr_top, (442.30, 9.44) in cpr_top, (442.22, 9.82) in cpr_top and 2741 more; stock blocks have none
   fail pending/*: nothing fails under the pending row cpr_top:record: remove the row

Figures:

::

   bench_locked_symbols_per_cycle=64
   bench_acquisition_from_ns=249.2
   bench_acquisition_to_ns=557.3
   synth_cells=10678
   die_area_um2=1.6245e+05
   core_area_um2=1.6067e+05
   cell_area_um2=3913.7
   wire_length_um=8.6737e+05
   power_mw=729.23
   period_ns=0.709
   setup_slack_ns=0.000659
   hold_slack_ns=0.008316
   timed_endpoints=42373
   exceptions=23
   excepted_endpoints=1488
   max_delays_ns=0.709
   multicycles=27
