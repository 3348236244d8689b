Run top-09
==========

The first routed top, against the routed lane of run lane-13. Runs top-05 to
top-08 were trials of the same flow on the way; this record gives what each
found and the figures of top-09, whose layout the sign-off run reads.

Scan and clock tree
-------------------

The stitcher swaps the top's 3,891 core and ring flops for scan flops (the
TAP's 118 flops stay off the chains) and cuts them into 32 segments of 121
or 122 flops by location, with 71 lockup latches: 64 at the lane crossings
and 7 where a segment passes from ring to core flops. Chains are 2,330 to
2,332 flops long (ratio 1.0009). A trunk of BUFx16f runs up the spine and
along the row channel to the lane clock pins; the top's own tree hangs from
a tap that the balance step delayed until the top's registers and the
lanes' met within 6.4 ps in the mean at SS. The tree builder, left to
balance the lanes' insertion from their views, had spread the top's
registers over 247 to 608 ps.

What each trial found
---------------------

.. list-table::
   :header-rows: 1

   * - trial
     - finding
     - change
   * - global route
     - 2,869 nets had to cross into the 8 um east strip against 2,017
       tracks; the FEC port buffers had spilled into the row channel's mouth
     - east strip 16 um, then 24 um; the port drivers join the last FEC
       stage's group
   * - first detailed route
     - 2,539 router markers on M4 at the pin edge of a deskew column, 4 um
       from its lanes
     - 12 um between each column and its lanes (spine 68 um)
   * - second detailed route
     - 1,974 markers along one column, where an M5 track crossed the 24 nm
       pins
     - columns step off the M5 tracks: 141 markers
   * - third
     - 80 markers left after three rounds
     - a second detailed route call from the first call's wires: 0
   * - routed timing
     - setup -462 ps in shift on the exit latches' way to the south edge;
       hold -88 ps at the ring ports in capture, the ring tree 190 ps late
     - exit latches beside the scan_out ports; the ring balance step
   * - sign-off (top-08)
     - a tie net named after ``scan_out[0]`` held the lane status constants
       and fought the port in the netlist; 146 unlisted crossings; maximum
       delays of 9.9 ns on chain links against the 0.709 ns bound
     - the tie net renamed, the crossings listed, the chains' checks dropped
       outside shift

Figures
-------

Static timer, netlist and flow parasitics, every mode:

.. list-table::
   :header-rows: 1

   * - mode
     - setup WNS at SS
     - hold WNS at FF
   * - func, mbist, tap
     - -0.6 ps
     - +10.2 ps
   * - capture
     - -3.6 ps
     - +6.2 ps
   * - shift
     - +194.7 ps
     - +6.2 ps

The misses are five ``lane_data`` inputs of lanes 1 and 3, which cross a
west lane to ``u_lane_feed``. The sign-off run, with its own extraction,
passes every mode: setup +0.7 ps and hold +8.3 ps (``runs/signoff-top-09.rst``). The routed repair gained in its own session
(setup -1.5 to +4.4 ps), which reads the port budgets' reference register
differently. No router marker remains. Die 541.504 x 300 um; 32,730 cells of
the top's own (18.7% SLVT) and 16 macros; 79.3% of the core is cells and
macros. Flat timing with both levels' netlists reads the same inputs
21.2 ps short at SS, because there the mean clock arrival includes the
lanes' registers, which lie later than the top's; lane and top registers lie
up to 55.6 ps apart at SS against the plan's 30 ps.
