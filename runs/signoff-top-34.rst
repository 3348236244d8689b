Sign-off of the top, run top-34
===============================

Excerpt of the whole sign-off run of ``cpr_top`` with ``--record`` on the
routed top of run top-34 (flow at commit ``a6e286c``), with the lanes of
run lane-14 and their views. The status line of each check, the figures,
and a few items. No item failed.

::

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 30 s
   PASS  placement    4 of 4 items passed, 30 s
   PASS  structure    7 of 7 items passed, 34 s
   PASS  design       14 of 14 items passed, 60 s
   PASS  equiv        6 of 6 items passed, 116 s
   PASS  grid         7 of 7 items passed, 128 s
   PASS  rtl          6 of 6 items passed, 156 s
   PASS  parasitics   3 of 3 items passed, 519 s
   PASS  electrical   31 of 31 items passed, 523 s
   PASS  slack        120 of 120 items passed, 528 s
   PASS  corners      20 of 20 items passed, 531 s
   PASS  crossings    16 of 16 items passed, 540 s
   PASS  power        4 of 4 items passed, 597 s
   PASS  bench        16 of 16 items passed, 620 s
   PASS  macros       11 of 11 items passed, 689 s
   PASS  lvs          7 of 7 items passed, 907 s
   PASS  ir           2 of 2 items passed, 924 s
   PASS  routing      6 of 6 items passed, 939 s
   PASS  gatesim      22 of 22 items passed, 977 s
   PASS  coverage     3 of 3 items passed, 981 s
   PASS  clocks       49 of 49 items passed, 1303 s
   PASS  constrained  40 of 40 items passed, 1303 s
   PASS  exceptions   3 of 3 items passed, 1303 s
   PASS  sdc          54 of 54 items passed, 1309 s
   PASS  mutants      2 of 2 items passed, 1980 s
   PASS  drc          3 of 3 items passed, 3443 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS cpr_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Figures:

::

   figures: bench_locked_symbols_per_cycle=64 bench_acquisition_from_ns=249.2 bench_acquisition_to_ns=557.3 synth_cells=10945 die_area_um2=1.6245e+05 core_area_um2=1.6067e+05 cell_area_um2=3936.2 wire_length_um=8.5432e+05 power_mw=719.45 period_ns=0.709 setup_slack_ns=0.011643 hold_slack_ns=0.005088 timed_endpoints=42373 exceptions=23 excepted_endpoints=1488 max_delays_ns=0.709 multicycles=27

Static drop, from the ``ir`` check:

::

   drop/VDD 1.534 % (at most 1.6), 10.7 mV at u_deskew3.g_macro[1].u_regfile.u_macro (280.606, 76.08)
   drop/VSS 1.534 % (at most 1.6), 10.7 mV at hold36127 (230.013, 84.78)

Worst slack of each mode, setup at SS and hold at FF, from the ``slack``
check:

::

   setup/func/SS 0.020182 ns (at least 0), lane_data[689] to u_lane_feed.east_data_3[17]$_DFF_P_/D
   setup/capture/SS 0.011643 ns (at least 0), ring_in_data[34] to u_ring_node.packet_core$_DFF_P_/D
   setup/shift/SS 0.32917 ns (at least 0), u_lane3/mbist_fail[2] to u_jtag_tap.g_fail_sync[20].u_sync.first_stage$_DFF_P_/D
   hold/func/FF 0.009904 ns (at least 0), lane_data[438] to u_lane_feed.east_data_1[214]$_DFF_P_/D
   hold/capture/FF 0.005088 ns (at least 0), u_ring_node.core_write_data[0]$_DFFE_PP_/QN to u_lane_registers.access_data[0]$_DFFE_PP_/D
   hold/shift/FF 0.005088 ns (at least 0), u_ring_node.core_write_data[0]$_DFFE_PP_/QN to u_lane_registers.access_data[0]$_DFFE_PP_/D

Port register skew of ``core_clk`` in ``func``, from the ``clocks`` check
(capture: 29.2, 17.4 and 23.4 ps):

::

   port_skew/func/SS/core_clk 0.028019 ns (at most 0.03545), u_lane_feed.east_data_3[210]$_DFF_P_/CLK at 0.4187, mean 0.4468; 0 of 1252 port registers over
   port_skew/func/TT/core_clk 0.017612 ns (at most 0.03545), u_lane_feed.east_data_1[52]$_DFF_P_/CLK at 0.3266, mean 0.3442; 0 of 1252 port registers over
   port_skew/func/FF/core_clk 0.024351 ns (at most 0.03545), u_lane_feed.east_data_3[181]$_DFF_P_/CLK at 0.262, mean 0.2863; 0 of 1252 port registers over

Reading
-------

Every check passes. Against run top-28, the capture path from
``ring_in_data[34]`` into the ring node went from -0.05 to +11.6 ps, and
port register skew at FF from 39.6 to 24.4 ps. Setup at SS is 11.6 ps,
where the flow's timer reads 11.3 ps, and hold at FF 5.1 ps, where it reads
10.5 ps: sign-off's extraction still reads hold about 5 ps below the flow's
own on the ring node's paths into the spine. The figures replaced run
top-28's in ``runs/signoff.csv``. The run took 57 minutes at ``-j 6``,
while the lane's release run and the hand-off build shared the machine.
