Sign-off of the top, run top-39
===============================

Excerpt of the whole sign-off run of ``cpr_top`` with ``--record`` on the
routed top of run top-39 (flow, RTL and bench at commit ``72b93df``), with
the lanes of run lane-16 and their views. The status line of each check,
the figures, and a few items. No item failed.

::

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 52 s
   PASS  size         2 of 2 items passed, 52 s
   PASS  structure    7 of 7 items passed, 58 s
   PASS  design       14 of 14 items passed, 96 s
   PASS  equiv        6 of 6 items passed, 210 s
   PASS  grid         7 of 7 items passed, 259 s
   PASS  bench        17 of 17 items passed, 1020 s
   PASS  parasitics   3 of 3 items passed, 1078 s
   PASS  electrical   31 of 31 items passed, 1084 s
   PASS  slack        120 of 120 items passed, 1092 s
   PASS  corners      20 of 20 items passed, 1098 s
   PASS  crossings    16 of 16 items passed, 1116 s
   PASS  rtl          6 of 6 items passed, 1156 s
   PASS  macros       11 of 11 items passed, 1234 s
   PASS  power        4 of 4 items passed, 1313 s
   PASS  coverage     3 of 3 items passed, 1328 s
   PASS  routing      6 of 6 items passed, 1378 s
   PASS  lvs          7 of 7 items passed, 1839 s
   PASS  ir           2 of 2 items passed, 1889 s
   PASS  gatesim      24 of 24 items passed, 2078 s
   PASS  clocks       49 of 49 items passed, 2582 s
   PASS  exceptions   3 of 3 items passed, 2582 s
   PASS  constrained  40 of 40 items passed, 2583 s
   PASS  sdc          54 of 54 items passed, 2588 s
   PASS  mutants      2 of 2 items passed, 3845 s
   PASS  drc          3 of 3 items passed, 6034 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS cpr_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Figures:

::

   figures: bench_locked_symbols_per_cycle=64 bench_acquisition_from_ns=249.2 bench_acquisition_to_ns=557.3 synth_cells=11101 die_area_um2=1.6245e+05 core_area_um2=1.6067e+05 cell_area_um2=3913 wire_length_um=8.8378e+05 power_mw=720.22 period_ns=0.709 setup_slack_ns=0.010706 hold_slack_ns=0.004413 timed_endpoints=42607 exceptions=23 excepted_endpoints=1488 max_delays_ns=0.709 multicycles=27

Static drop, from the ``ir`` check:

::

   drop/VDD 1.5329 % (at most 1.6), 10.7 mV at u_deskew3.g_macro[1].u_regfile.u_macro (280.606, 76.08)
   drop/VSS 1.5369 % (at most 1.6), 10.8 mV at clkbuf_leaf_85_clock_top_spine (250.56, 247.86)

Worst slack of each mode, setup at SS and hold at FF, from the ``slack``
check:

::

   setup/func/SS 0.012451 ns (at least 0), lane_data[895] to u_lane_feed.east_data_3[223]$_DFF_P_/D
   hold/func/FF 0.005232 ns (at least 0), lane_data[759] to u_lane_feed.east_data_3[87]$_DFF_P_/D
   setup/shift/SS 0.32725 ns (at least 0), u_lane3/mbist_fail[2] to u_jtag_tap.g_fail_sync[20].u_sync.first_stage$_DFF_P_/D
   hold/shift/FF 0.004413 ns (at least 0), lane_data[759] to u_lane_feed.east_data_3[87]$_DFF_P_/D
   setup/capture/SS 0.010706 ns (at least 0), lane_data[895] to u_lane_feed.east_data_3[223]$_DFF_P_/D
   hold/capture/FF 0.004413 ns (at least 0), lane_data[759] to u_lane_feed.east_data_3[87]$_DFF_P_/D

Port register skew of ``core_clk`` in ``func``, from the ``clocks`` check
(capture and shift: 24.1, 15.4 and 27.2 ps):

::

   port_skew/func/SS/core_clk 0.023035 ns (at most 0.03545), u_lane_feed.east_data_3[94]$_DFF_P_/CLK at 0.4427, mean 0.4657; 0 of 1252 port registers over
   port_skew/func/TT/core_clk 0.015527 ns (at most 0.03545), scan_lockup_22_out/CLK at 0.3417, mean 0.3572; 0 of 1252 port registers over
   port_skew/func/FF/core_clk 0.028088 ns (at most 0.03545), scan_lockup_22_out/CLK at 0.2685, mean 0.2965; 0 of 1252 port registers over

Mutants, from the ``mutants`` check (survivors in ``runs/mutants-02.rst``):

::

   all 100 % (at least 85), 30 of 30 caught (0 others proved equivalent)
   control 80 % (at least 70), 16 of 20 caught (0 others proved equivalent); see build/signoff/cpr_top/mutants/mutants.csv
