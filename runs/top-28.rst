Run top-28
==========

The top rebuilt with the lanes of run lane-14 and their new abstract, at
commit ``0c4d36a``, after trials top-12 to top-27
(``runs/try-bands-and-clock-feed.rst``). Against run top-11 it has:

- the routing script set again ahead of global routing, so the lanes' band
  limit reaches the global router;
- the strips' clock taps halfway along their sinks, fed by buffer chains of
  60 um a stage, the east strip's taps, chain and tree cells kept in the
  strip's placement group, and a balance step that delays both lane leaves
  where a chain-fed group is late (review rows R25 to R27);
- the routed repair taking the port budgets' reference after extraction and
  aiming at 12 ps of setup;
- the lane's own M6 wires in the abstract's open side strips blocked (28
  shapes), but for those of a pin's own net within 0.2 um of the pin;
- top segments cut so that a synchronizer pair never runs past a share's
  end (121 and 122 flops).

The balance step settled in 8 rounds with the lanes' registers at 436.7 ps
at SS and every group within 4.9 ps of them. The routed repair read:

::

   ECO: before, setup 16.6 ps, hold -93.3 ps
   ECO: after, setup 6.7 ps, hold 5.2 ps, 0 router markers
   ECO: before, setup 23.7 ps, hold -88.6 ps       (capture mode)
   ECO: after, setup 7.6 ps, hold 5.1 ps, 0 router markers

Routed timing, the flow's timer on its own parasitics (``make
check-routed-top``) beside sign-off on its own extraction:

.. list-table::
   :header-rows: 1

   * - mode
     - setup SS, flow (ps)
     - hold FF, flow (ps)
   * - func
     - 11.8
     - 9.8
   * - capture
     - 9.4
     - 8.6
   * - mbist
     - 11.8
     - 9.8
   * - shift
     - 66.5
     - 6.5
   * - tap
     - 11.8
     - 9.8

Sign-off on its own extraction (``runs/signoff-top-28.rst``) reads setup
-0.05 ps at SS in capture (the ring node's input ``ring_in_data[34]``),
where the flow's timer reads +9.4 ps, and hold +3.05 ps at FF, where the
flow's timer reads +6.5 ps. Its other modes pass.

No router marker. The placed and routed floorplan checks pass every item,
with top segments of 121 and 122 flops and the fullest band at 0.59 of its
tracks. The flow took 10 minutes from synthesis on four threads. Of the
top's 33,829 cells, 21.2% are SLVT.
