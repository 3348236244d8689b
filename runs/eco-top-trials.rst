Top clock trials of the ECO
===========================

Each trial builds the top's clock tree again on the released placement of
run top-34, against the lane ECO's views (``make eco-top-survey``), and is
judged there with the flow's timer on placement parasitics. The balance
prints each tap's gap to the lanes at SS and FF (positive: the tap's sinks
are early), where the lanes stand for the lane pins' arrival plus the
insertion of the lane view, less the aim of 8 ps. ``eco/level_estimate.py``
then adds the routed lane's own survey to the lane pins' arrival to estimate
the flat clock table. The routed lane's survey is taken with its pin driven
by a BUFx2 as in the lane's constraints, which puts the lanes about 10 ps
late at SS and 5 ps at FF against flat timing (release 1.0: 449.4 against
438.9 ps at SS), so the estimated worst pair is pessimistic by up to that
much.

Every trial keeps the released trunk up the spine and along the row channel
and the seven group taps, and hangs each group's lockup latches from a tap
of their own (16 in the spine, 32 in the south strip, 16 in the west
strip), weighed at the falling edge.

=====  ==============================================  ======================  ===================
trial  feeds and balance                               taps' gaps, SS / FF     estimate: top span,
                                                                               worst pair SS / FF
=====  ==============================================  ======================  ===================
T1     release feeds (south from the port, the strips  south -14.9 / +39.0,    81.7 ps, 83.6 /
       from chains off the branches); balance at both  south latches +61.3 /   121.7 ps
       corners with four cells, 12 steps at most       +105.9
T2     every register tap fed from a copy of its       south -58.5 / -43.8,    78.1 ps, 58.0 /
       branch's lane leaf, latch taps from the spine   north -65.4 / -52.6,    53.6 ps
       top, chains at 60 um                            latches to +/-21
T3     each tap takes the feed point and step nearest  all within -17.9 ..     47.8 ps, 50.5 /
       the lanes without passing them                  +14.6 before            32.2 ps
                                                       legalization
T5     feeds chosen by what the balance can still      registers -8.0 ..       22.7 / 23.0 ps,
       close; each feed and each tap's balance         +6.0; latches -9.6 ..   42.7 / 42.5 ps
       legalized before the next is weighed            +18.0
=====  ==============================================  ======================  ===================

Reading
-------

A lane register's clock runs through the trunk and then through the lane's
own buffers spaced 50 to 90 um apart on M5. Wire delay hardly changes from
SS to FF while a cell's falls to about 0.6 of its SS value, so the lanes'
path scales as about 1.5 and the release's south group, fed from the port
with little wire, as 1.65. No balance cell (SLVT BUFx2 at 1.66, RVT BUFx2 at
1.83, SLVT BUFx4f at 1.61, LVT BUFx12f at 1.61, from the kit's tables at
30 ps and 4 fF) can then meet the lanes at both corners (T1).

Feeding every tap through a chain of trunk buffers gives its path the lanes'
mix of wire and cells. Chains from the lane leaves were too long for the
groups beside the channel and too late for the far ones (T2). Choosing each
tap's feed point and step (T3) brought every tap within the balance's reach,
but the legalization that came after the balance moved chain cells, and the
west group ended 28 ps late (trial T4, not tabled). Legalizing each feed and
each tap's balance before the next tap is weighed, and choosing the feed by
what the balance can still close (T5), left the top's registers and latches
over 22.7 ps at SS and 23.0 ps at FF, inside the top's share of 24 ps.

What stays over the budget in T5 is the offset of the means: the top's
registers come 8 ps ahead of the lanes by the aim, and the south latches'
falling edge keeps an SS-to-FF difference of 24 ps (-6.5 ps at SS, +18.0 ps
at FF), since their feed's falling edge scales differently from the lanes'
rising one. The routed figures of run eco-top-06 follow in
``runs/eco-release-1.1.rst``.

Routed runs against the third lane design
-----------------------------------------

Each run is ``make eco-top-finish`` against the views of lane run
eco-lane-14, from the commit named; sign-off is ``--only
logic,timing,layout``, and the clock figures come from flat timing with the
sign-off parasitics of both levels.

===========  ===================================  ==============  ===========  ==============  ==============  ===========
run          change                               top sign-off    top routing  lanes less top  worst pair      flat setup /
                                                  setup / hold    markers      SS / FF         SS / FF         hold
===========  ===================================  ==============  ===========  ==============  ==============  ===========
eco-top-10   the top ECO as in the second pass    +5.7 / +2.2 ps  5 (M6, at    13.7 / 18.2 ps  48.3 / 54.9 ps  -6.2 /
             (commit ``4c909d3``)                                 lane 1)                                      pass
eco-top-11   lane pins evened again after global  +0.3 / +12.5    3 (M5)       15.6 / 19.2 ps  45.2 / 52.7 ps  -18.0 /
             routing (commit ``c83ef52``)         ps                                                           +5.4 ps
eco-top-12   eco-top-11 aimed 9 ps after the      -6.9 / +2.1 ps  0            -21.2 / -16.5   47.6 / 40.8 ps  +2.6 /
             lanes' views (commit ``c829447``)                                 ps                              -0.6 ps
eco-top-13   eco-top-11 aimed at the lanes'       +14.1 / +1.9    4 (M6, at    3.5 / 5.6 ps    50.9 / 45.0 ps  +2.6 /
             views (commit ``235a3af``)           ps              lane 1)                                      +5.4 ps
===========  ===================================  ==============  ===========  ==============  ==============  ===========

In run eco-top-10 the lane pins met within 0.7 ps on the placement
estimate, but flat timing put lanes 1 and 3 19.2 ps (SS) and 16.8 ps (FF)
after lanes 0 and 2: the trunk's two long branches take other layers once
routed than the estimate assumes. Sizing the two lane leaves again on
global-route parasitics (eco-top-11) brought that to 10.1 ps at both
corners; the leaves' drive moves little of a delay that lies in the wire
after them. With the release's aim of 8 ps ahead of the lanes' views, the
lanes stood 15.6 / 19.2 ps after the top's registers in flat timing, so the
aim moved to 9 ps after the views (eco-top-12). That swung the offset by
37 ps, not 17: the top's groups came later, and the lane pins earlier, since
the leaves chose other sizes. The top's own setup then missed by 6.9 ps on
the lanes' data inputs into the lane feed registers (``lane_data[232]`` to
``u_lane_feed.east_data_1[8]``), whose port budget counts from the top's
own mean. Aimed at the views themselves (eco-top-13), the top's and the
lanes' means came within 3.5 ps (SS) and 5.6 ps (FF), the lane pins within
2 ps, and flat timing passed setup and hold in every mode; but the top's
own span now sets the worst pair, and its sign-off fails on port register
skew: the FEC output registers of the east strip come 43.7 ps after the
top's mean at SS (limit 35.45 ps), where the release's aim had kept them
inside it. Run eco-top-13 is what the committed files build.
