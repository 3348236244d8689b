Sign-off of the top, run top-28
===============================

Excerpt of the whole sign-off run of ``cpr_top`` on the routed top of run top-28 (flow at commit ``0c4d36a``), with the lanes of run lane-14 and their view of that commit. The status line of each check, the failing items (cut at 200 characters), the figures and the verdict.

::

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 34 s
   PASS  size         2 of 2 items passed, 35 s
   PASS  structure    7 of 7 items passed, 41 s
   PASS  design       14 of 14 items passed, 78 s
   PASS  equiv        6 of 6 items passed, 115 s
   PASS  parasitics   3 of 3 items passed, 166 s
   PASS  electrical   31 of 31 items passed, 172 s
   PASS  crossings    16 of 16 items passed, 173 s
   FAIL  slack        119 of 120 items passed, 174 s
   PASS  corners      20 of 20 items passed, 174 s
   PASS  grid         7 of 7 items passed, 198 s
   PASS  bench        16 of 16 items passed, 209 s
   PASS  rtl          6 of 6 items passed, 230 s
   PASS  macros       11 of 11 items passed, 245 s
   PASS  gatesim      22 of 22 items passed, 249 s
   PASS  power        4 of 4 items passed, 287 s
   PASS  coverage     3 of 3 items passed, 305 s
   FAIL  clocks       45 of 49 items passed, 630 s
   PASS  constrained  40 of 40 items passed, 649 s
   PASS  exceptions   3 of 3 items passed, 649 s
   PASS  routing      6 of 6 items passed, 650 s
   PASS  sdc          54 of 54 items passed, 660 s
   PASS  ir           2 of 2 items passed, 819 s
   PASS  mutants      2 of 2 items passed, 830 s
   PASS  lvs          7 of 7 items passed, 1040 s
   PASS  drc          3 of 3 items passed, 1767 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL cpr_top (not signed off): 27 passed; failed: slack, clocks; not applicable: frozen, antenna, rebuilt, faults, record

Failing items:

::

   fail setup/capture/SS: -4.8e-05 ns (at least 0), ring_in_data[34] to u_ring_node.packet_core$_DFF_P_/D; 1 of 5994 endpoints miss, by 4.8e-05 ns in all
   fail port_skew/func/FF/core_clk: 0.039596 ns (at most 0.03545), u_lane_feed.east_data_3[181]$_DFF_P_/CLK at 0.2396, mean 0.2792; 3 of 1252 port registers over
   fail port_skew/capture/FF/core_clk: 0.037744 ns (at most 0.03545), u_lane_feed.east_data_3[181]$_DFF_P_/CLK at 0.2396, mean 0.2774; 1 of 1353 port registers over
   fail port_skew/mbist/FF/core_clk: 0.039596 ns (at most 0.03545), u_lane_feed.east_data_3[181]$_DFF_P_/CLK at 0.2396, mean 0.2792; 3 of 1252 port registers over
   fail port_skew/tap/FF/core_clk: 0.039596 ns (at most 0.03545), u_lane_feed.east_data_3[181]$_DFF_P_/CLK at 0.2396, mean 0.2792; 3 of 1252 port registers over

Figures:

::

   figures: bench_locked_symbols_per_cycle=64 bench_acquisition_from_ns=249.2 bench_acquisition_to_ns=557.3 synth_cells=10945 die_area_um2=1.6245e+05 core_area_um2=1.6067e+05 cell_area_um2=3913.7 wire_length_um=8.8317e+05 power_mw=718.97 period_ns=0.709 setup_slack_ns=-4.8e-05 hold_slack_ns=0.00305 timed_endpoints=42373 exceptions=23 excepted_endpoints=1488 max_delays_ns=0.709 multicycles=27

Static drop, from the ``ir`` check:

::

   drop/VDD 1.5333 % (at most 1.6), 10.7 mV at u_deskew3.g_macro[1].u_regfile.u_macro (280.606, 76.08)
   drop/VSS 1.5326 % (at most 1.6), 10.7 mV at u_deskew2.g_macro[1].u_regfile.u_macro (244.642, 75.696)

Reading
-------

Twenty-seven checks pass, among them ``routing`` (the end-of-line markers
of runs top-25 and top-27 are gone), ``lvs``, ``drc``, ``ir``,
``crossings``, ``equiv``, ``rtl`` and ``electrical``. Two fail:

* ``slack``: setup -0.05 ps at SS in capture on one end, from
  ``ring_in_data[34]`` to ``u_ring_node.packet_core``. In scan mode the
  ring node runs on ``core_clk`` through its clock mux, about 60 ps before
  the port budgets' reference register. The flow's timer reads +9.4 ps on
  its own extraction. Hold passes by 3.05 ps.
* ``clocks``: port register skew 39.6 ps at FF (35.45 ps allowed) on 3 of
  1,252 port registers, ``u_lane_feed.east_data_3[181]`` the earliest.
  At SS the skew is 19.2 ps and at TT 30.2 ps. The balance step works at SS,
  where the spine's balance buffers and the east strip's chains match;
  at FF the buffers gain more than the wire-heavy chains, so the spine's
  registers fall early against the mean.

Both stay in ``signoff/pending``.
