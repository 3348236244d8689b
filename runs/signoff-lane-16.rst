Sign-off of the lane, run lane-16
=================================

Excerpt of the whole sign-off run of ``cpr_lane`` with ``--record`` on the
routed lane of run lane-16, with the RTL and bench of commit ``72b93df``.
The status line of each check, the figures, and a few items. No item
failed.

::

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 72 s
   PASS  size         2 of 2 items passed, 92 s
   PASS  grid         7 of 7 items passed, 99 s
   PASS  structure    6 of 6 items passed, 104 s
   PASS  design       14 of 14 items passed, 119 s
   PASS  lvs          7 of 7 items passed, 460 s
   PASS  equiv        6 of 6 items passed, 472 s
   PASS  macros       7 of 7 items passed, 816 s
   PASS  crossings    8 of 8 items passed, 1440 s
   PASS  parasitics   3 of 3 items passed, 1958 s
   PASS  electrical   25 of 25 items passed, 1958 s
   PASS  rtl          6 of 6 items passed, 1971 s
   PASS  slack        72 of 72 items passed, 1973 s
   PASS  corners      17 of 17 items passed, 1973 s
   PASS  coverage     3 of 3 items passed, 2090 s
   PASS  bench        15 of 15 items passed, 2118 s
   PASS  routing      6 of 6 items passed, 2206 s
   PASS  power        3 of 3 items passed, 3213 s
   PASS  ir           2 of 2 items passed, 3685 s
   PASS  gatesim      24 of 24 items passed, 4530 s
   PASS  drc          3 of 3 items passed, 4551 s
   PASS  exceptions   3 of 3 items passed, 4768 s
   PASS  constrained  33 of 33 items passed, 4770 s
   PASS  clocks       20 of 20 items passed, 4770 s
   PASS  sdc          38 of 38 items passed, 4771 s
   PASS  mutants      2 of 2 items passed, 4934 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS cpr_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Figures:

::

   figures: bench_locked_symbols_per_cycle=16 bench_acquisition_from_ns=249.2 bench_acquisition_to_ns=557.3 synth_cells=90995 die_area_um2=30022 core_area_um2=29215 cell_area_um2=15012 wire_length_um=4.099e+05 power_mw=144.35 period_ns=0.709 setup_slack_ns=0.004245 hold_slack_ns=0.003954 timed_endpoints=1.6181e+05 exceptions=5 excepted_endpoints=0

Static drop, from the ``ir`` check:

::

   drop/VDD 0.59186 % (at most 0.8), 4.14 mV at clkbuf_leaf_541_core_clk (132.786, 83.43)
   drop/VSS 0.475 % (at most 0.8), 3.32 mV at clkbuf_4_8__f_core_clk (54.27, 18.9)

Worst slack of each mode, setup at SS and hold at FF, from the ``slack``
check:

::

   setup/func/SS 0.004245 ns (at least 0), in_data[114] to u_carrier.u_lane_input.word_data[114]$_DFF_P_/D
   hold/func/FF 0.003954 ns (at least 0), cfg_miss_limit[1] to u_acquisition.miss_limit_q[1]$_DFF_P_/D
   setup/capture/SS 0.004245 ns (at least 0), in_data[114] to u_carrier.u_lane_input.word_data[114]$_DFF_P_/D
   hold/capture/FF 0.003954 ns (at least 0), cfg_miss_limit[1] to u_acquisition.miss_limit_q[1]$_DFF_P_/D
   setup/shift/SS 1.0694 ns (at least 0), scan_en to u_release.aligned[75]$_DFF_P_/SE
   hold/shift/FF 0.003954 ns (at least 0), cfg_miss_limit[1] to u_acquisition.miss_limit_q[1]$_DFF_P_/D

Coverage and mutants (survivors in ``runs/mutants-02.rst``):

::

   lines 99.585 % (at least 90), 1199 of 1204 covered; not rtl/lane/acquisition_control.sv:153, rtl/lane/acquisition_control.sv:184, rtl/lane/acquisition_control.sv:185, rtl/lane/acquisition_control.sv:186 and 1 more; see build/signoff/cpr_lane/coverage/uncovered.txt
   branches 99.566 % (at least 90), 688 of 691 covered; not rtl/common/cpr_clock_mux.sv:10 (cond_then), rtl/lane/acquisition_control.sv:153 (case), rtl/lane/acquisition_control.sv:184 (if); see build/signoff/cpr_lane/coverage/uncovered.txt
   all 96.667 % (at least 85), 29 of 30 caught (2 others proved equivalent); see build/signoff/cpr_lane/mutants/mutants.csv
   control 90 % (at least 70), 18 of 20 caught (2 others proved equivalent); see build/signoff/cpr_lane/mutants/mutants.csv
