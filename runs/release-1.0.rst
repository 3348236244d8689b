Release 1.0
===========

Release 1.0 signs off ``cpr_lane`` (run lane-14) and ``cpr_top`` with its
four lanes (run top-34). The RTL, constraints, flow and sign-off
configuration are those of commit ``a6e286c``; later commits change only
documents and records. Each level was signed off with ``signoff run
--release``, which applies the release bars (no item open) and compares
every figure with ``runs/signoff.csv``, on the same builds as the recorded
runs: the lane's release run took lane-14's build, the top's took top-34's.

Status lines of ``signoff run signoff/cpr_lane.toml --release -j 4``:

::

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 44 s
   PASS  size         2 of 2 items passed, 53 s
   PASS  structure    6 of 6 items passed, 61 s
   PASS  grid         7 of 7 items passed, 62 s
   PASS  design       14 of 14 items passed, 89 s
   PASS  equiv        6 of 6 items passed, 245 s
   PASS  lvs          7 of 7 items passed, 326 s
   PASS  rtl          6 of 6 items passed, 1014 s
   PASS  crossings    8 of 8 items passed, 1086 s
   PASS  macros       7 of 7 items passed, 1117 s
   PASS  power        3 of 3 items passed, 1417 s
   PASS  bench        14 of 14 items passed, 1419 s
   PASS  coverage     3 of 3 items passed, 1424 s
   PASS  electrical   25 of 25 items passed, 1585 s
   PASS  parasitics   3 of 3 items passed, 1586 s
   PASS  slack        72 of 72 items passed, 1596 s
   PASS  corners      17 of 17 items passed, 1596 s
   PASS  ir           2 of 2 items passed, 1843 s
   PASS  routing      6 of 6 items passed, 2245 s
   PASS  gatesim      22 of 22 items passed, 2721 s
   PASS  exceptions   3 of 3 items passed, 2726 s
   PASS  constrained  33 of 33 items passed, 2727 s
   PASS  clocks       20 of 20 items passed, 2728 s
   PASS  sdc          38 of 38 items passed, 2728 s
   PASS  drc          3 of 3 items passed, 2934 s
   PASS  mutants      2 of 2 items passed, 3278 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS cpr_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Status lines of ``signoff run signoff/cpr_top.toml --release -j 8``:

::

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 38 s
   PASS  size         2 of 2 items passed, 40 s
   PASS  structure    7 of 7 items passed, 44 s
   PASS  design       14 of 14 items passed, 82 s
   PASS  equiv        6 of 6 items passed, 262 s
   PASS  grid         7 of 7 items passed, 287 s
   PASS  crossings    16 of 16 items passed, 290 s
   PASS  rtl          6 of 6 items passed, 354 s
   PASS  parasitics   3 of 3 items passed, 671 s
   PASS  electrical   31 of 31 items passed, 769 s
   PASS  slack        120 of 120 items passed, 771 s
   PASS  corners      20 of 20 items passed, 774 s
   PASS  macros       11 of 11 items passed, 777 s
   PASS  power        4 of 4 items passed, 828 s
   PASS  bench        16 of 16 items passed, 834 s
   PASS  routing      6 of 6 items passed, 866 s
   PASS  coverage     3 of 3 items passed, 889 s
   PASS  gatesim      22 of 22 items passed, 892 s
   PASS  ir           2 of 2 items passed, 1230 s
   PASS  lvs          7 of 7 items passed, 1271 s
   PASS  clocks       49 of 49 items passed, 1302 s
   PASS  exceptions   3 of 3 items passed, 1302 s
   PASS  constrained  40 of 40 items passed, 1303 s
   PASS  sdc          54 of 54 items passed, 1308 s
   PASS  mutants      2 of 2 items passed, 2008 s
   PASS  drc          3 of 3 items passed, 3273 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS cpr_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Figures of the top from the recorded run (``runs/signoff-top-34.rst``),
which the release run matched within the command's tolerances:

.. list-table::
   :header-rows: 1

   * - figure
     - ``cpr_lane``
     - ``cpr_top``
   * - setup slack (ns)
     - 0.004579
     - 0.011643
   * - hold slack (ns)
     - 0.004665
     - 0.005088
   * - power (mW)
     - 144.3
     - 719.45
   * - die area (um2)
     - 30,022
     - 162,451
   * - cell area (um2)
     - 15,001
     - 3,936.2
   * - synthesized cells
     - 90,443
     - 10,945

What release 1.0 leaves open, from ``signoff/pending`` and the README:
lane and top registers lie up to 55.8 ps apart in flat timing (plan: about
30 ps), because the lanes' own registers spread over about 103 ps. The
sign-off command does not measure that item, so it is no bar of the
release. The release contains no ATPG pattern set and no fault coverage
figure.

``make signoff`` from a clean checkout
--------------------------------------

A clean clone of commit ``deb84f9`` (the design files of ``a6e286c``) ran
``make signoff``: both levels from synthesis, each level's whole sign-off,
then the project's scripts and flat timing. It took 78 minutes (00:47 to
02:04) and rebuilt both levels exactly: the routed repair of the top read
the same lines as run top-34's, and each level's ``record`` check matched
``runs/signoff.csv``.

::

   SIGNOFF PASS cpr_lane: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS cpr_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   equiv-lane: PASS
   equiv-top: PASS
   scan chains: PASS (32 chains traced, 0 failures, 7.4 s)
   scan shift: PASS, 2077 bits checked on 32 chains
   four-state: RTL and netlist pass
   mbist-tap-sim: netlist passes, and its faulty macro is flagged alone
   flat timing: capture SS setup WNS 10.5 ps (0 ends), hold WNS 2.8 ps (0 ends)
   flat timing: capture FF setup WNS 132.0 ps (0 ends), hold WNS 5.2 ps (0 ends)
   clock levels: core_clk at SS, lanes 438.9 ps and top 446.8 ps on average, worst pair 55.8 ps apart
   clock levels: core_clk at FF, lanes 287.8 ps and top 286.3 ps on average, worst pair 47.5 ps apart
   flat summary: FAIL

``make signoff`` ends with an error, since the flat summary fails on the
clock-level target (the open item above) while all ten flat timing sessions
pass. The ``lock`` check was not applicable in the clone, which stands
where the locked limits are not beside it; the release runs above passed
it. The input hashes in both release reports match the files of commit
``a6e286c``.
