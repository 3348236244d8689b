Sign-off of the repaired top, run top-39-loop
=============================================

Excerpt of the whole sign-off run ``signoff run signoff/cpr_top_loop.toml
--record -j 6`` on run top-39-loop (run top-39's routed top with the
repaired lane's GDS), with the patched RTL and bench of commit ``b3a31bd``
and the repaired lane's run lane-16-loop as its level below. The status
line of each check and a few items. No item failed.

::

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         1 of 1 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 52 s
   PASS  size         2 of 2 items passed, 55 s
   PASS  structure    7 of 7 items passed, 60 s
   PASS  design       14 of 14 items passed, 108 s
   PASS  grid         7 of 7 items passed, 153 s
   PASS  equiv        6 of 6 items passed, 354 s
   PASS  crossings    16 of 16 items passed, 488 s
   PASS  parasitics   3 of 3 items passed, 1446 s
   PASS  electrical   31 of 31 items passed, 1447 s
   PASS  slack        120 of 120 items passed, 1451 s
   PASS  corners      20 of 20 items passed, 1452 s
   PASS  power        4 of 4 items passed, 1573 s
   PASS  rtl          6 of 6 items passed, 1582 s
   PASS  macros       11 of 11 items passed, 1625 s
   PASS  coverage     3 of 3 items passed, 1644 s
   PASS  routing      6 of 6 items passed, 1727 s
   PASS  bench        17 of 17 items passed, 1875 s
   PASS  lvs          7 of 7 items passed, 2171 s
   PASS  ir           2 of 2 items passed, 2286 s
   PASS  gatesim      24 of 24 items passed, 2424 s
   PASS  exceptions   3 of 3 items passed, 3216 s
   PASS  clocks       49 of 49 items passed, 3217 s
   PASS  constrained  40 of 40 items passed, 3218 s
   PASS  sdc          54 of 54 items passed, 3234 s
   PASS  mutants      2 of 2 items passed, 4324 s
   PASS  drc          3 of 3 items passed, 7399 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS cpr_top_loop: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Items:

::

   slack setup/func/SS: 0.012451 ns (at least 0), lane_data[895] to u_lane_feed.east_data_3[223]$_DFF_P_/D
   slack hold/func/FF: 0.005232 ns (at least 0), lane_data[759] to u_lane_feed.east_data_3[87]$_DFF_P_/D
   ir drop/VDD: 1.5329 % (at most 1.6), 10.7 mV at u_deskew3.g_macro[1].u_regfile.u_macro (280.606, 76.08)
   ir drop/VSS: 1.5369 % (at most 1.6), 10.8 mV at clkbuf_leaf_85_clock_top_spine (250.56, 247.86)
   power total: 720.2 mW on the run test=workload, mode func, corner TT
   clocks port_skew/capture/SS/core_clk: 0.024107 ns (at most 0.03545); 0 of 1353 port registers over
   clocks port_skew/func/TT/core_clk: 0.015527 ns (at most 0.03545); 0 of 1252 port registers over
   clocks port_skew/func/FF/core_clk: 0.028088 ns (at most 0.03545); 0 of 1252 port registers over
   coverage lines: 99.453 % (at least 90), 1637 of 1646 covered
   coverage branches: 97.797 % (at least 90), 888 of 908 covered
   mutants all: 100 % (at least 85), 30 of 30 caught
   mutants control: 80 % (at least 70), 16 of 20 caught
   levels cpr_lane: build/signoff/cpr_lane_loop/report.json says PASS

Figures: setup +10.7 ps and hold +4.4 ps over all modes and corners, 720.2
mW at TT for the die, drop 1.533% (VDD) and 1.537% (VSS), port register
skew 24.1 ps (SS), 15.5 ps (TT) and 28.1 ps (FF), as in run top-39. The
surviving control mutants are release 1.2's (91, 99, 101 and 104).
