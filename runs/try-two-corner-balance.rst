Trials top-29 to top-32: clock balance at both corners
=======================================================

Run top-28 balanced the top's clock groups against the lanes' registers at
SS alone and missed port register skew at FF by 4.2 ps. The routed group
means (function mode, the flow's parasitics) show why: the south group
hangs from the clock port on a chain of 15 LVT BUFx2, which shrinks to
0.56 of its SS delay at FF, while the trees and the chain-fed strips
shrink to about 0.61. The south group was 4 ps early at SS and 25 ps early
at FF, the east strip 3 ps late at SS and up to 17 ps late at FF.

Each trial started from the same lanes (run lane-14) and changed only the
clock tree stage and what follows it.

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - what sign-off read (``slack`` and ``clocks`` only)
   * - top-29
     - each balance decision on the mean of the SS and FF gaps
     - port register skew 39.1 ps at SS (119 of 1,252 over, the west
       ``u_lane_feed`` registers 39 ps early); hold -1.5 ps at FF in
       shift and capture on one ring node register into the spine
   * - top-30
     - SLVT BUFx2 as the balance cell (light-load SS-to-FF ratio 0.62,
       against 0.59 for the LVT cell); the ring step moves a late ring up
       the south feed and takes back a step that turned it over
     - ``clocks`` passes in every mode and corner; hold -0.05 ps at FF in
       shift and capture on two ring node registers into the spine, where
       the flow's timer read +4.6 ps
   * - top-31
     - the routed repair aims at 10 ps of hold instead of 5
     - not run; the flow's timer reads hold +8.1 ps at FF and setup
       +14.3 ps at SS
   * - top-32
     - each group aims 8 ps ahead of the lanes; a frame macro query tells
       flat from block timing
     - not judged: sign-off loads the frame macros' view too, so the query
       took the top for flat and timed the lanes' scan inputs (setup -207.7
       ps on ``scan_lockup_31_in`` into ``u_lane3/scan_in[7]``)

Routed group means of trial top-30 (ps), every group within about 20 ps of
the mean at both corners:

.. list-table::
   :header-rows: 1

   * - group
     - SS
     - FF
   * - all top registers
     - 455.4
     - 290.5
   * - spine
     - 461.2
     - 291.7
   * - east0, east1, east2
     - 441.0 to 461.5
     - 290.4 to 298.6
   * - south
     - 462.5
     - 279.4
   * - west ``u_lane_feed``
     - 437.9
     - 285.0

Flat timing of trial top-30 (with the constraints of commit ``d74d145``)
still failed. Hold missed by 10.1 ps at SS in shift and capture on the ring
node's inputs, and by 2.1 ps at FF on two ``u_lane_feed`` inputs, and one
query in the constraints, meant to tell flat from block timing, matched
nothing there. In flat timing the lanes' 70,728 registers set the port
budgets' reference, and they were 17.5 ps earlier than the top's registers
at SS. Routed top registers came about 8 ps later against the lanes than
the placed estimate in runs top-28 and top-30, so the balance now aims each
group 8 ps ahead of the lanes.

Flat timing of trial top-32 passed eight of its ten sessions, with the
lanes 7.8 ps earlier than the top's registers at SS and 1.4 ps later at FF.
Hold missed by 1.6 ps at FF in capture and shift on 19 ``ring_out_data``
outputs, which the top alone passed. The layout flow now holds the ring
outputs 10 ps further in scan mode, and the lanes count as flat where no
``cpr_lane_*`` library is loaded. Both went into run top-34
(``runs/top-34.rst``).
