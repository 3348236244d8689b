Sign-off of the lane
=====================

Excerpt of the whole sign-off run of ``cpr_lane`` on the routed lane of run
lane-13 (commit ``07e8373``), the status line of each check and the verdict.
The command writes its full reports to ``build/signoff/cpr_lane``.

::

   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 42 s
   PASS  size         2 of 2 items passed, 54 s
   PASS  structure    6 of 6 items passed, 65 s
   PASS  grid         7 of 7 items passed, 70 s
   PASS  design       14 of 14 items passed, 76 s
   PASS  bench        14 of 14 items passed, 277 s
   PASS  macros       7 of 7 items passed, 278 s
   PASS  equiv        6 of 6 items passed, 297 s
   PASS  crossings    8 of 8 items passed, 371 s
   PASS  coverage     3 of 3 items passed, 380 s
   PASS  parasitics   3 of 3 items passed, 488 s
   PASS  electrical   25 of 25 items passed, 489 s
   PASS  lvs          7 of 7 items passed, 492 s
   PASS  corners      17 of 17 items passed, 500 s
   PASS  slack        72 of 72 items passed, 502 s
   PASS  rtl          6 of 6 items passed, 1061 s
   PASS  drc          3 of 3 items passed, 1200 s
   PASS  gatesim      22 of 22 items passed, 1225 s
   PASS  routing      6 of 6 items passed, 1240 s
   PASS  exceptions   3 of 3 items passed, 1254 s
   PASS  constrained  33 of 33 items passed, 1256 s
   PASS  clocks       20 of 20 items passed, 1256 s
   PASS  sdc          38 of 38 items passed, 1257 s
   PASS  mutants      2 of 2 items passed, 1354 s
   PASS  power        3 of 3 items passed, 1358 s
   PASS  ir           2 of 2 items passed, 1486 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS cpr_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Figures at the slow corner (SS), the fast corner (FF) and the workload:

::

   bench_locked_symbols_per_cycle=16
   bench_acquisition_from_ns=249.2
   bench_acquisition_to_ns=557.3
   synth_cells=90443
   die_area_um2=30022
   core_area_um2=29215
   cell_area_um2=15266
   wire_length_um=4.1978e+05
   power_mw=146.72
   period_ns=0.709
   setup_slack_ns=0.005264
   hold_slack_ns=0.004486
   timed_endpoints=1.6165e+05
   exceptions=5
   excepted_endpoints=0
