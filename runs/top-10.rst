Run top-10
==========

The top of run top-09 rebuilt with the lanes of run lane-14 and these
changes, each from a report of run top-09:

- the supply grid of the trials in runs/try-top-grid.rst (grid-5): M8 and
  M9 filled with 1.984 um strap pairs every 6.25 um, M7 at 5.4 um, M6 at
  2.7 um, M5 at 0.216 um, bumps alternating in both directions with three
  straps of their net each, fed at eight points a strap;
- a tap and tree for each group of the top's sinks (south strip, spine with
  the channel, north strip, west strip, east strip), each fed from the
  trunk and balanced to the lanes' registers;
- ring_clk buffered beside its port (the constraints walk past the buffer
  to the clock mux);
- each synchronizer's second stage stitched right behind its first.

The whole sign-off (runs/signoff-top-10.rst) now passes ``ir``, since the
first time (the pending row was the only failure left), and ``crossings``.
The misses that it showed:

.. list-table::
   :header-rows: 1

   * - check
     - miss
     - cause
     - next
   * - clocks
     - port register skew 64 ps at SS against 35.45 ps
     - one tree for the 770 sinks of the east strip, 290 um tall, spread
       them over 62 ps (445 to 507 ps in the flow's timer; 455 to 465 ps in
       the spine)
     - a tap and tree for each third of the east strip
   * - slack
     - hold -11.5 ps at FF in shift and capture on 21 ends, setup -7.2 ps at
       SS in capture on 2 ends
     - ring node registers on core_clk through the clock mux into the core
       synchronizers; the routed repair ran only in the flow's own mode,
       where the mux passes ring_clk
     - a second routed repair pass in capture mode
   * - electrical
     - ``lane_valid[3]`` meets a gate with no port buffer
     - the routed repair took the port's buffer away
     - the repair keeps the port buffers (dont_touch)
   * - drc
     - 52 markers of V6.S.1-2-3 at y 293 um over the north lanes
     - one-row V6 arrays beside full ones where the lanes' grid meets the
       top's M6 straps
     - no M6 straps of the top over the lanes' bands, and thin arrays beside
       full ones removed after the grid
   * - lvs
     - one short between ``out_data[95]`` and ``out_data[131]`` of lane 3
     - not traced in this run
     - checked again on the next run
   * - M6 bands (project check)
     - the top's M6 straps took 23% of a band, and the fullest band read
       0.76 of its tracks (limit 0.70)
     - the grid's M6 straps at 2.7 um crossed the lanes in the bands
     - M6 blocked over the bands while the grid is built

No router marker. The flow's timer read setup +9.1 ps (func SS) and hold
+2.3 ps (func FF), and hold -7.2 ps at FF in capture and shift.
