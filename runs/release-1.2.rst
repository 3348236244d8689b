Release 1.2
===========

Release 1.2 signs off the repaired design: ``cpr_lane`` (run lane-16) and
``cpr_top`` with its four lanes (run top-39). The RTL, constraints, flow,
bench and sign-off configuration are those of commit ``72b93df``; the
commits up to ``a63fd43``, on which the release runs ran, change only
documents and records. Each level was signed off with ``signoff run
--release``, which applies the release bars (no item open) and compares
every figure with ``runs/signoff.csv``, on the builds of the recorded runs.
The name 1.1 stays with the clock-tree ECO on release 1.0, which was not
made (``runs/eco-release-1.1.rst``).

Status lines of ``signoff run signoff/cpr_lane.toml --release -j 5``:

::

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 81 s
   PASS  size         2 of 2 items passed, 91 s
   PASS  design       14 of 14 items passed, 102 s
   PASS  structure    6 of 6 items passed, 103 s
   PASS  grid         7 of 7 items passed, 109 s
   PASS  crossings    8 of 8 items passed, 508 s
   PASS  lvs          7 of 7 items passed, 546 s
   PASS  macros       7 of 7 items passed, 803 s
   PASS  equiv        6 of 6 items passed, 2382 s
   PASS  parasitics   3 of 3 items passed, 2461 s
   PASS  electrical   25 of 25 items passed, 2461 s
   PASS  slack        72 of 72 items passed, 2473 s
   PASS  corners      17 of 17 items passed, 2473 s
   PASS  routing      6 of 6 items passed, 2491 s
   PASS  rtl          6 of 6 items passed, 2509 s
   PASS  power        3 of 3 items passed, 2579 s
   PASS  bench        15 of 15 items passed, 2755 s
   PASS  ir           2 of 2 items passed, 3122 s
   PASS  coverage     3 of 3 items passed, 3331 s
   PASS  gatesim      24 of 24 items passed, 4357 s
   PASS  drc          3 of 3 items passed, 4420 s
   PASS  mutants      2 of 2 items passed, 4806 s
   PASS  exceptions   3 of 3 items passed, 4889 s
   PASS  constrained  33 of 33 items passed, 4893 s
   PASS  clocks       20 of 20 items passed, 4894 s
   PASS  sdc          38 of 38 items passed, 4895 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS cpr_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Status lines of ``signoff run signoff/cpr_top.toml --release -j 7``, which
ran beside the lane's:

::

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 60 s
   PASS  placement    4 of 4 items passed, 66 s
   PASS  structure    7 of 7 items passed, 66 s
   PASS  design       14 of 14 items passed, 98 s
   PASS  equiv        6 of 6 items passed, 199 s
   PASS  grid         7 of 7 items passed, 299 s
   PASS  rtl          6 of 6 items passed, 766 s
   PASS  bench        17 of 17 items passed, 986 s
   PASS  parasitics   3 of 3 items passed, 1058 s
   PASS  electrical   31 of 31 items passed, 1108 s
   PASS  slack        120 of 120 items passed, 1109 s
   PASS  corners      20 of 20 items passed, 1110 s
   PASS  crossings    16 of 16 items passed, 1122 s
   PASS  power        4 of 4 items passed, 1318 s
   PASS  routing      6 of 6 items passed, 1385 s
   PASS  macros       11 of 11 items passed, 1487 s
   PASS  coverage     3 of 3 items passed, 1489 s
   PASS  gatesim      24 of 24 items passed, 1736 s
   PASS  lvs          7 of 7 items passed, 1773 s
   PASS  ir           2 of 2 items passed, 1783 s
   PASS  exceptions   3 of 3 items passed, 2117 s
   PASS  clocks       49 of 49 items passed, 2119 s
   PASS  constrained  40 of 40 items passed, 2120 s
   PASS  sdc          54 of 54 items passed, 2128 s
   PASS  mutants      2 of 2 items passed, 3323 s
   PASS  drc          3 of 3 items passed, 5470 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS cpr_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The project's own item that stays open, the lane-to-top register skew in
flat timing (52.3 ps at SS and 56.0 ps at FF against about 30 ps), is not a
check of the sign-off command and stands in ``signoff/pending`` and the
README.
