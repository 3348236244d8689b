Sign-off of the repaired lane, run lane-16-loop
===============================================

Excerpt of the whole sign-off run ``signoff run signoff/cpr_lane_loop.toml
--record -j 5`` on the routed lane of run lane-16-loop (the frequency loop
ECO on run lane-16), with the patched RTL and bench of commit ``e898785``.
The bench patch gained its realign check change after this run (commit
``b3a31bd``); the lane's bench runs do not run the realign test. The status
line of each check and a few items. No item failed.

::

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         1 of 1 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 94 s
   PASS  grid         7 of 7 items passed, 107 s
   PASS  size         2 of 2 items passed, 116 s
   PASS  structure    6 of 6 items passed, 133 s
   PASS  design       14 of 14 items passed, 254 s
   PASS  frozen       6 of 6 items passed, 367 s
   PASS  macros       7 of 7 items passed, 518 s
   PASS  crossings    8 of 8 items passed, 567 s
   PASS  equiv        6 of 6 items passed, 606 s
   PASS  lvs          7 of 7 items passed, 698 s
   PASS  parasitics   3 of 3 items passed, 1728 s
   PASS  electrical   25 of 25 items passed, 1728 s
   PASS  slack        72 of 72 items passed, 1740 s
   PASS  corners      17 of 17 items passed, 1741 s
   PASS  routing      6 of 6 items passed, 2727 s
   PASS  rtl          6 of 6 items passed, 2731 s
   PASS  bench        15 of 15 items passed, 2974 s
   PASS  power        3 of 3 items passed, 3294 s
   PASS  coverage     3 of 3 items passed, 3580 s
   PASS  ir           2 of 2 items passed, 3660 s
   PASS  gatesim      24 of 24 items passed, 4336 s
   PASS  exceptions   3 of 3 items passed, 4601 s
   PASS  constrained  33 of 33 items passed, 4604 s
   PASS  clocks       20 of 20 items passed, 4605 s
   PASS  sdc          38 of 38 items passed, 4606 s
   PASS  drc          3 of 3 items passed, 4657 s
   PASS  mutants      2 of 2 items passed, 5016 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS cpr_lane_loop: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Items:

::

   frozen placement: 0 changes (frozen.except allows the 11 removed cells)
   equiv registers: 17967 of 17967 registers' next states proved equal to the synthesised netlist
   rtl registers: 17993 of 17993 registers' next states proved equal to the RTL
   slack setup/func/SS: 0.004569 ns (at least 0), in_data[114] to u_carrier.u_lane_input.word_data[114]$_DFF_P_/D
   slack hold/func/FF: 0.003954 ns (at least 0), cfg_miss_limit[1] to u_acquisition.miss_limit_q[1]$_DFF_P_/D
   ir drop/VDD: 0.59171 % (at most 0.8)
   ir drop/VSS: 0.475 % (at most 0.8)
   power total: 144.3 mW on the run test=workload,lane_figure, mode func, corner TT
   clocks port_skew/func/SS/core_clk: 0.015596 ns (at most 0.03545)
   coverage lines: 99.585 % (at least 90), 1199 of 1204 covered
   coverage branches: 99.566 % (at least 90), 688 of 691 covered
   mutants all: 96.667 % (at least 85), 29 of 30 caught (2 others proved equivalent)
   mutants control: 85 % (at least 70), 17 of 20 caught (2 others proved equivalent)
   bench run/test=first_frame,freq_edge: BENCH PASS

Figures: setup +4.6 ps (SS), hold +4.0 ps (FF), 90,678 cells in the
synthesis of the patched RTL that sign-off compares with, 144.3 mW at TT,
drop 0.592% (VDD) and 0.475% (VSS).

The mutant draw is release 1.2's but for mutant 106, which the changed text
of ``freq_estimator.sv`` moved from ``frame_release.sv:55`` (caught) to the
new line 178: ``angle_valid`` stuck at 1 as the condition of the step
register's load. It survives, so the control score is 17 of 20 against 18
of 20 in release 1.2 (``runs/loop-eco.rst`` gives why no bench run can
catch it).
