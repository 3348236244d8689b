Run top-11
==========

The top of run top-10 with these changes, each from a miss of run top-10's
sign-off (commits ``1a8ab66`` and ``751108b``):

- a tap and tree for each third of the east strip (port register skew);
- a second routed repair in capture mode, where the ring node runs on
  core_clk through its clock mux (hold at FF, setup at SS);
- the port buffers kept through the routed repair (``lane_valid[3]``);
- no M6 straps of the top over the lanes' bands, and the thin V6 arrays
  beside full ones removed (V6.S.1-2-3);
- the stitcher cuts the top's segments by weighted flop count.

The flow's timer on the routed top, from ``make check-routed-top``:

.. list-table::
   :header-rows: 1

   * - mode
     - setup SS (ps)
     - hold SS (ps)
     - setup FF (ps)
     - hold FF (ps)
   * - func
     - 6.5
     - 46.4
     - 134.6
     - 14.0
   * - capture
     - 3.4
     - 14.4
     - 132.8
     - 5.0
   * - shift
     - 39.8
     - 14.4
     - 292.6
     - 5.0

No router marker. The routed floorplan check failed one item: the band at
113.3 um of lane 3 read 0.79 of its tracks at one place (limit 0.70).

Its whole sign-off (``runs/signoff-top-11.rst``) passes ``ir``,
``crossings``, ``slack`` (setup +1.7 ps, hold +2.8 ps) and ``drc``. It fails
clock slew at the east taps (0.66 ns), port register skew at TT and FF (79
and 97 ps), and shows one short between two outputs of lane 1 in the GDS
trace. Trials top-12 to top-20 (``runs/try-bands-and-clock-feed.rst``) take
these up.
