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

A tree designed to its leaves
-----------------------------

The routed runs of the quartered H-tree (``runs/eco-release-1.1.rst``)
showed two faults that no balance on placement could mend. Its insertion,
253 ps at SS against release 1.0's 204, costs the port paths about 5 ps of
OCV at each corner, since those paths count from a reference register that
shares only the stem with the port registers. And its delay buffers (BUFx4)
scale from SS to FF unlike the trunk, so the input registers' tap sat 16 ps
before the mean at SS and 12 ps after it at FF, which took 28 ps from the
input ports' window and called for hold buffers. The third design therefore
drops the delay buffers and the layout tool's leaf trees:

* the sinks are split in four of equal count, twice across the longer side
  of their box, three times over, to 64 taps of 276 or 277 sinks;
* each tap's sinks are split in two across the longer side until a group
  has at most 36 sinks within 24 um (48 um for half a cluster), and each
  group gets its own leaf buffer; a frame macro's clock pin gets one alone;
* a tap stands at the mean place of its sinks, or at its nearest sink where
  the mean falls on a frame macro, and a node above the taps at the centre
  of its children;
* the balance only sizes cells: the trunk's nodes level by level to the
  latest of their level, then the taps and the leaves to their median, each
  at SS and FF, and again on global-route parasitics.

The trials ran on the released placement with the flow files of this
section's commit, each row naming what differed (``make eco-lane-placed``).
Mean and spread are of the registers and the frame macros' clock pins at
placement; setup at SS and hold at FF are the flow's after its repair.

=====  ==============================================  ===============  ===============  ===============
trial  tree                                            mean SS / FF ps  spread SS / FF   setup SS / hold
                                                                        ps               FF ps
=====  ==============================================  ===============  ===============  ===============
N2     quartered H-tree of the first routed passes     269.5 / 166.6    16.5 / 14.9      -31.1 / +2.7
S1     16 taps of equal sink count, the tool's         287.3 / 177.9    12.5 / 13.7      -29.7 / +1.9
       leaves, delay buffers
S3     S1 with leaf clusters of 48 sinks and a skew    272.1 / 168.1    18.2 / 20.1      -32.1 / +3.6
       limit of 15 ps
S4     64 taps, eight designed leaves each             249.6 / 155.7    82.3 / 68.7      -37.8 / +2.3
S5     16 taps, 32 designed leaves each                261.5 / 162.6    99.9 / 94.9      -50.6 / -0.6
S7     fanout of eight in the trunk (5 stages)         245.5 / 156.4    82.5 / 71.6      -69.2 / +3.0
S8     S4 with leaves by size and span, sizes only     239.4 / 151.6    64.2 / 46.8      -42.6 / +4.0
S11    S8 with splits across the longer side           240.1 / 151.1    43.7 / 35.4      -43.2 / +3.7
S12    S11 with late taps fed from the node above      242.1 / 153.5    52.4 / 53.8      -52.7 / +3.5
S14    S11 with nodes moved off the frame macros       240.2 / 151.2    50.5 / 50.2      -42.1 / +3.7
S15    S14 with nodes at their children's centre and   250.7 / 155.2    25.7 / 27.7      -22.1 / +2.9
       the trunk sized level by level
=====  ==============================================  ===============  ===============  ===============

Designed leaves took about 30 ps off the insertion at SS. Leaves of a fixed
number of sinks spread up to 100 ps (S4, S5), because in the frame macros'
region a group of 35 sinks can lie 60 um across; clusters bounded by span
(S8) and split across their longer side (S11) brought that to 44 ps. Feeding
late taps from the node above (S12) made them later, since the longer wire
and the heavier node cost more than the stage saved. What remained was a
lane whose east half, around the frame macros, came 15 to 19 ps after its
west half, because the trunk stood at the sinks' mean, far to the west of
the macros. Nodes at their children's centre and the trunk sized to the
latest of each level (S15) brought the halves together, at 10 ps of
insertion.

Routed runs of the third design
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each run is ``make eco-lane-abstract`` in a build folder of its own, from
the commit that the row names. Mean and spread are of the routed lane's
registers and macro clock pins (``eco/clock_report.tcl`` on the final
database); setup at SS and hold at FF are the flow's routed reports, one
corner a session; the sign-off figures are of ``signoff run
signoff/cpr_lane_eco.toml --only timing,frozen,goals``.

===========  ================================  ===============  ===============  ===============  ========================  ========
run          change                            mean SS / FF ps  spread SS / FF   flow setup SS /  sign-off setup / hold /   frozen
                                                                ps               hold FF ps       skew ps                   moved
===========  ================================  ===============  ===============  ===============  ========================  ========
eco-lane-06  quartered H-tree (second pass)    253 / 158        23.7 (skew)      -0.7 / +2.0      -0.46 / +0.71 / 23.7      3,398
eco-lane-10  S11                               218.5 / 137.7    46.3 / 38.0      +4.2 / +1.2      +3.85 / +1.08 / 46.3      839
eco-lane-11  S15, start cells put back after   235.0 / 143.5    20.8 / 26.8      +0.2 / +6.4      +0.78 / +4.78 / 26.8      197
             each repair, sizes within the
             footprint (commit ``ab852db``)
eco-lane-12  eco-lane-11 with trunk and tap    234.6 / 143.4    28.6 / 32.1 *    -0.4 / +3.3      not run                   not run
             nets at double width
eco-lane-14  eco-lane-11 with the loops on     234.3 / 142.9    22.6 / 23.8 *    +1.4 / +5.1      +3.86 / +5.19 / 24.4      285, all
             one leaf each, start cells held                                                                                named
             in the routed repairs
eco-lane-15  eco-lane-14 with setup margins    not surveyed     not surveyed     -7.6 / +6.8      not run                   not run
             of 8 ps in every repair
===========  ================================  ===============  ===============  ===============  ========================  ========

Figures marked * are taken with the flow's parasitics; the others with
sign-off's, which put eco-lane-11 at 21.1 / 25.8 ps with the flow's.

Run eco-lane-10 (S11) took 35 ps off the insertion of the quartered
H-tree, and its sign-off gave setup +3.85 ps and hold +1.08 ps, but a clock
skew of 46.3 ps: its east half came 14 to 19 ps after the west. The leaf
buffers that the frame macros' region needs find no free site beside their
sinks, since every start cell is held, so some stand 20 to 40 um away,
across a macro. The same run showed that the repairs' own legalizer had
moved 693 start cells of unchanged cell; the ECO now puts them back after
each repair and sizes within each cell's footprint, which left 197 moved
start cells in run eco-lane-11: 140 sized to another width (a footprint
holds every drive strength of a function) and 57 moved by the routed hold
repair's legalizer, which the ECO now holds too.

Run eco-lane-11 (S15) is the best of the three designs by spread and by
the window of the port paths: 20.8 ps at SS and 26.8 ps at FF against
23.7 ps, and setup plus hold of 5.6 ps against 0.3 ps. Its latest path, to
a frame macro through tap 331, holds 37 ps of wire at FF against 13 ps on
the earliest, with BUFx24 and BUFx16f cells where the early path has BUFx8;
the sizing matched them at SS and cannot at FF. Wider trunk and tap nets
(eco-lane-12) were meant to shorten that wire, but 4.7 mm of their wire
went to taper at the pins, the layer use changed, and the spread widened,
so they were taken out.

Run eco-lane-14 is what the committed files build; its whole sign-off run
is in ``runs/eco-release-1.1.rst``. Its worst setup path (+3.86 ps) runs
inside a multiplier whose registers hang from two quarters of the tree.
Asking every repair for 8 ps of setup margin (eco-lane-15) did not reach
it: the routed setup repair lost slack and was taken back, and the hold
repair then left setup at -7.6 ps, so the margins stay at the release's.

Balance and setup steps on the routed lane
------------------------------------------

These runs keep the third design's tree (eco-lane-14) and change only the
steps on the routed database (``make eco-lane-abstract``, each from the
commit named in ``runs/runs.csv``'s order of this session). Sign-off is
``signoff run signoff/cpr_lane_eco.toml --only timing,frozen,goals``; the
flow figures are the routed reports, one corner a session.

===========  ====================================  ================  ========================  ========
run          change                                flow setup SS /   sign-off setup / hold /   frozen
                                                   hold FF ps        skew ps
===========  ====================================  ================  ========================  ========
eco-lane-16  eco-lane-14 with threshold swaps for  +3.9 / +5.1       +5.23 / +5.19 / 24.4      pass
             setup after the hold repair
eco-lane-17  eco-lane-16 with the taps and leaves  +3.9 / +5.0       +4.38 / +4.53 / 20.0      pass
             brought to their median by
             threshold voltage before the repairs
eco-lane-18  eco-lane-17 with the port registers'  +1.5 / +6.6       +1.38 / +6.46 / 22.3      pass
             taps and leaves left alone
eco-lane-19  eco-lane-18 with the threshold step   +1.5 / +6.6       +1.38 / +6.46 / not read  not read
             at SS alone, a hold repair at FF
             alone, and the threshold step again
eco-lane-20  eco-lane-19 without the balance       -5.9 / +6.2       not run                   not run
===========  ====================================  ================  ========================  ========

The threshold step (``eco/cpr_lane/vt_setup.tcl``) swaps cells of the late
paths to a faster threshold voltage within their footprint, so that no wire
is routed again and no start cell moves. On eco-lane-16 it swapped 31 cells
and brought the worst setup from +3.86 ps (eco-lane-14) to +5.23 ps, above
release 1.0's +4.58 ps; hold stayed at +5.19 ps. The lane then meets every
goal of its own configuration but the clock skew, 24.4 ps against 18 ps.

The routed balance (``eco/cpr_lane/routed_balance.tcl``) reads the routed
lane's extracted wires, and gives each tap and each leaf buffer the
threshold voltage that brings its registers nearest the leaves' median at
both corners. The leaves' means, which spread from 225.3 to 246.3 ps at SS
and 133.8 to 157.9 ps at FF once routed, came within 226.0 to 241.5 ps and
136.2 to 154.7 ps, and the clock skew fell from 24.4 to 20.0 ps
(eco-lane-17). The leaves that stay late at FF are those with the most
wire round the frame macros (R40), which no cell change at the leaf
shortens. The balance also moves the mean arrival that the port budgets
count from, and the input ports' setup and hold, which share a window of
about 9 ps, both fell short of release 1.0's (+4.38 / +4.53 ps against
+4.58 / +4.67 ps). Leaving the port registers' taps and leaves alone
(eco-lane-18) did not keep their window: the other leaves still moved the
mean, the hold repair padded the inputs to +6.5 ps and setup fell to
+1.4 ps. Steps at one corner alone (eco-lane-19) changed nothing, since the
layout tool still read the output ports, not the inputs, as the worst
paths at SS (-11.9 ps where sign-off reads +19 ps); the same steps in
sign-off's functional mode gave the same routed figures. Without the
balance (eco-lane-20), the hold repair at FF alone, which cannot see setup
at SS, padded paths that then missed setup at SS by 48.5 ps before the
second threshold step, and the routed lane ended at -5.9 ps. The balance is
therefore off (``LANE_ROUTED_BALANCE = 0``), the steps at one corner alone
are gone from the lane, and the committed flow builds eco-lane-16's
steps again.

A tree of one level less
------------------------

The lane ECO's views put every crossing arc about 30 ps later than release
1.0's, since its registers sit six cells from the pin against five and its
mean insertion is 233.8 ps against 204.2 ps at SS. Trial eco-lane-22 (own
build folders, placed only) split the lane into 16 taps in place of 64
(``LANE_TREE_LEVELS = 2``, BUFx24 taps), each driving its leaves directly,
once with the leaves of up to 36 registers within 24 um and once with up
to 48 within 30 um. Judged on the placed lane with the flow's timer:

==========================  ===============  ===============  ===============
placed lane                 eco-lane-21      16 taps, 36      16 taps, 48
==========================  ===============  ===============  ===============
mean insertion, SS / FF     250.6 / 155.2    254.2 / 158.7    253.6 / 158.1
spread, SS / FF             25.7 / 29.4 ps   55.5 / 59.2 ps   50.3 / 54.2 ps
slew at the leaves' input   86 ps            184 ps           172 ps
==========================  ===============  ===============  ===============

A tap with 33 leaves on its net is as slow as the level it replaces, and
its far leaves come 55 ps after its near ones, so the insertion does not
fall and the spread doubles. The lane keeps its 64 taps.

Without the stem buffer beside the pin (eco-lane-23, placed only), the
BUFx2 that the lane's constraints put at its clock pin drives the 84 um
stem and the root buffer, whose input slew rose to 133 ps, and the placed
lane's mean insertion rose to 277.5 ps at SS (eco-lane-21: 250.6 ps) with
the spread unchanged (26.0 / 28.9 ps). The stem stays. With BUFx24 in place of
BUFx16f for the stem and the trunk and BUFx16f for the taps (eco-lane-24,
placed only), the balance still sized most trunk nodes down to the latest
of their level, and the mean insertion came to 260.9 ps at SS with a
spread of 28.4 / 36.2 ps, so the cells stay as they are.
