Lane clock tree trials
======================

Each trial builds the lane's clock tree on the released placement of run
lane-14 (``make eco-lane-placed`` with the settings named, each in a build
folder of its own) and is judged there, before routing, with the flow's
timer on placement parasitics: ``eco/clock_report.tcl`` for the clock
arrivals (midpoint of early and late, mode ``func``) and
``eco/cpr_lane/placed_timing.tcl`` for setup at SS and hold at FF in each
mode, after the repair that follows the tree. The flow files are those of
commits ``78aa4dc`` to ``6138947``; each row names what differed. Insertion
is the registers' mean arrival from the lane's clock pin.

==========  ===================================  ==================  ==================  ===============
trial       tree                                 insertion SS / FF   spread SS / FF      setup SS / hold
                                                                                         FF after repair
==========  ===================================  ==================  ==================  ===============
1.0         layout tool's own tree (lane-14,     204.4 / 128.3       32.9 / 28.3         -31.4 / +3.5
            routed)
L3          binary H-tree, 8 taps, stock leaves  256.3 / 159.3       32.2 / 26.9         -44.1 / +5.1
L4          binary H-tree, 16 taps               296.5 / 182.7       24.5 / 18.0         -51.3 / +3.1
L5          binary H-tree, 32 taps               279.5 / 173.6       25.4 / 16.7         -46.2 / +2.3
Q2          H-tree in quarters, 16 BUFx16f taps  271.8 / 167.6       31.4 / 23.5         -30.1 / +2.2
Q2s         as Q2, BUFx12f taps                  262.3 / 161.6       19.0 / 16.0         -13.9 / +0.9
Q3          H-tree in quarters, 64 taps          263.7 / 165.0       31.1 / 19.8         -14.7 / -1.9
C           Q2s, leaves of 40 sinks and 30 um,   275.2 / 170.5       18.2 / 14.5         -27.8 / +1.1
            leaf skew limit 8 ps
N2          C, each tap's settings walked in     269.5 / 166.6       16.5 / 14.9         -31.1 / +2.7
            turn (mean of the corners)
L1          H-tree in quarters, 4 taps, as N2    263.6 / 160.5       22.5 / 18.1         -33.0 / +4.4
E1          N2, start cells held through every   275.1 / 167.5       23.4 / 11.2         -31.4 / -1.9
            legalization
==========  ===================================  ==================  ==================  ===============

The release's setup and hold at this stage are the flow's own figures after
its repair on the built tree, with both corners in one session.

Reading
-------

Binary H-trees (a split in two at each level) cost a stage for every
doubling of the taps, so insertion rose by 52 to 92 ps at SS while the
spread stayed at 24 to 32 ps: the leaf trees under taps of very unequal load
(60 to 1,888 sinks, since the west three fifths of the lane hold most
registers and the east the frame macros) came out at different depths, and
the balance, one BUFx4 at a time, overshot by about 12 ps in both
directions.

An H-tree in quarters reaches 16 taps in two stages. With BUFx12f taps, so
that a tap can still be sized down, and leaf clusters of at most 40 sinks
and 30 um, the spread came to 16.5 ps at SS (trial N2). Four taps (L1) left
more to the tree builder and spread 22.5 ps; 64 taps (Q3) left taps of one
or a few sinks whose balance had nothing to work with.

Holding every start cell through legalization (E1), which the frozen table
asks for, moved the tree's cells and repair's buffers a little further from
their ideal places, and the same balance then left the taps 7 ps either
side of the aim at SS: 23.4 ps of spread at SS and 11.2 at FF. The balance
on the mean of the corners let SS and FF pull apart, so it now weighs each
corner on its own and keeps the tap cells at BUFx8 or stronger
(commit ``6138947``).

E1 was routed to check the ECO's later stages: setup +8.9 ps at SS and
hold -8.0 ps at FF in the flow's routed reports, the hold misses all on
input ports into their first registers (``cfg_miss_limit[2]`` into
``u_acquisition.miss_limit_q[2]``, ``mbist_read``, ``in_data[212]``). The
ECO therefore gained a routed hold repair at FF with a 5 ps margin
(``tools/eco_lane_hold.tcl``).

Insertion rose by 60 to 70 ps at SS in every designed tree. It costs 5% of
itself in OCV only where a path's two registers hang from different taps,
and the top must delay its own groups by the same amount.
