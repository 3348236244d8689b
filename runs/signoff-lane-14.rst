Sign-off of the lane, run lane-14
=================================

Excerpt of the whole sign-off run of ``cpr_lane`` on the routed lane of run lane-14 (flow files as committed in ``5b0c92f``), the status line of each check and the verdict. The command writes its full reports to ``build/signoff/cpr_lane``.

::

   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 37 s
   PASS  grid         7 of 7 items passed, 50 s
   PASS  size         2 of 2 items passed, 50 s
   PASS  structure    6 of 6 items passed, 60 s
   PASS  design       14 of 14 items passed, 76 s
   PASS  equiv        6 of 6 items passed, 223 s
   PASS  bench        14 of 14 items passed, 229 s
   PASS  electrical   25 of 25 items passed, 235 s
   PASS  parasitics   3 of 3 items passed, 237 s
   PASS  macros       7 of 7 items passed, 252 s
   PASS  corners      17 of 17 items passed, 252 s
   PASS  slack        72 of 72 items passed, 264 s
   PASS  crossings    8 of 8 items passed, 294 s
   PASS  coverage     3 of 3 items passed, 295 s
   PASS  lvs          7 of 7 items passed, 410 s
   PASS  routing      6 of 6 items passed, 681 s
   PASS  rtl          6 of 6 items passed, 713 s
   PASS  exceptions   3 of 3 items passed, 764 s
   PASS  constrained  33 of 33 items passed, 766 s
   PASS  clocks       20 of 20 items passed, 766 s
   PASS  sdc          38 of 38 items passed, 767 s
   PASS  drc          3 of 3 items passed, 854 s
   PASS  gatesim      22 of 22 items passed, 861 s
   PASS  mutants      2 of 2 items passed, 973 s
   PASS  power        3 of 3 items passed, 1022 s
   PASS  ir           2 of 2 items passed, 1122 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS cpr_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Static drop, from the ir check:

::

   drop/VDD: 0.632 % (at most 0.8), 4.42 mV at clkbuf_5_15__f_core_clk (92.61, 48.87)
   drop/VSS: 0.55771 % (at most 0.8), 3.9 mV at _106726_ (68.526, 18.36)

Figures at the slow corner (SS), the fast corner (FF) and the workload:

::

   bench_locked_symbols_per_cycle=16
   bench_acquisition_from_ns=249.2
   bench_acquisition_to_ns=557.3
   synth_cells=90443
   die_area_um2=30022
   core_area_um2=29215
   cell_area_um2=15001
   wire_length_um=4.2106e+05
   power_mw=144.3
   period_ns=0.709
   setup_slack_ns=0.004579
   hold_slack_ns=0.004665
   timed_endpoints=1.6165e+05
   exceptions=5
   excepted_endpoints=0

Worst slack of each mode, setup at SS and hold at FF, from the ``slack``
check of the ``--record`` run:

::

   setup/func/SS 0.004579 ns (at least 0), in_data[200] to u_carrier.u_lane_input.word_data[200]$_DFF_P_/D
   setup/capture/SS 0.004579 ns (at least 0), in_data[200] to u_carrier.u_lane_input.word_data[200]$_DFF_P_/D
   setup/mbist/SS 0.004579 ns (at least 0), in_data[200] to u_carrier.u_lane_input.word_data[200]$_DFF_P_/D
   setup/shift/SS 1.2716 ns (at least 0), scan_en to u_carrier.u_derotator.rotation[10].u_multiplier.out_real[4]$_DFF_P_/SE
   hold/func/FF 0.004665 ns (at least 0), in_data[163] to u_carrier.u_lane_input.word_data[163]$_DFF_P_/D
   hold/capture/FF 0.004665 ns (at least 0), in_data[163] to u_carrier.u_lane_input.word_data[163]$_DFF_P_/D
   hold/mbist/FF 0.004665 ns (at least 0), in_data[163] to u_carrier.u_lane_input.word_data[163]$_DFF_P_/D
   hold/shift/FF 0.004665 ns (at least 0), in_data[163] to u_carrier.u_lane_input.word_data[163]$_DFF_P_/D

Port register skew of ``core_clk`` in ``func``, from the ``clocks`` check
(capture and mbist give the same; shift counts every register as a port
register, 23.4, 18.6 and 19.0 ps against a limit of 500 ps):

::

   port_skew/func/SS/core_clk 0.018162 ns (at most 0.03545), u_release.out_data[25]$_DFF_P_/CLK at 0.2225, mean 0.2043; 0 of 500 port registers over
   port_skew/func/TT/core_clk 0.017619 ns (at most 0.03545), u_release.out_data[25]$_DFF_P_/CLK at 0.1727, mean 0.1551; 0 of 500 port registers over
   port_skew/func/FF/core_clk 0.017393 ns (at most 0.03545), u_release.out_data[25]$_DFF_P_/CLK at 0.1456, mean 0.1282; 0 of 500 port registers over

A second whole run of the same lane, with ``--record``, at commit ``b32dc81`` gave the same figures and verdict (``SIGNOFF PASS cpr_lane: 28 passed``), and wrote them to ``runs/signoff.csv`` in place of run lane-13's.
