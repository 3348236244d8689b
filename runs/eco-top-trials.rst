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

Balance on the routed top
-------------------------

The taps' balance on the placement estimate had every group within 6 ps of
its aim, and routing moved them by up to 38 ps (run eco-top-13). These runs
add steps on the routed database, before the routed repair: each tap's own
feed cells (its balance cells and feed buffers) and then each leaf of the
top's trees take the threshold voltage that brings their registers nearest
the lanes at both corners, and the trunk's two lane branches do the same
for the lane pins (``eco/cpr_top/routed_balance.tcl``). A cell of another
threshold voltage has the same footprint and pins, so the routing stands.
Sign-off is ``--only logic,timing,layout,lvs``. The clock figures come from
the clock survey (``make clock-survey``) or from flat timing (``make
flat-timing``) with the sign-off parasitics of both runs, as named.

===========  ==================================  ================  ===============  ===========================
run          change                              top sign-off      layout checks    clock levels SS / FF
                                                 setup / hold ps
===========  ==================================  ================  ===============  ===========================
eco-top-14   eco-top-13 with the taps' balance   +9.6 / -2.1       LVS: 2 shorts    not measured
             on the routed top (lane            
             eco-lane-16)
eco-top-15   eco-top-14 with a hold repair at    -126.6 / +3.5     LVS: 1 short     30.9 / 37.3 ps (survey,
             FF alone (lane eco-lane-17)                                            lane pins 12 ps apart)
eco-top-16   eco-top-15 with every start cell    not routed        global routing   not measured
             held and no cell moves                                stopped
eco-top-17   eco-top-15 with OpenRCX parasitics  +0.3 / -1.4       LVS clean; 20    25.6 / 29.1 ps (survey)
             for the balance, the lane pins                        end-of-line
             and every leaf balanced, the new                      markers; IR
             lane's obstructions laid over the                     1.79%
             lanes (lane eco-lane-18)
eco-top-18   eco-top-17 with those obstructions  +4.0 / +12.6;     LVS and routing  44.0 / 44.4 ps (flat
             in the lane's own cell, no SLVT     lane view's       clean; IR 1.68%  timing)
             for buffers of 12 and more, hold    least period
             repairs at SS and at FF alone       -0.9
             (lane eco-lane-19)
eco-top-19   eco-top-18 against eco-lane-20's    stopped           -                -
             views
eco-top-20   eco-top-18 with SLVT again, the     +6.4 / -1.2       LVS and routing  not measured
             corner repairs in sign-off's                          clean; IR not
             functional mode (lane                                 read
             eco-lane-21)
eco-top-21   eco-top-20 with the corner hold     -63.4 / not read  not read         not measured
             repairs on OpenRCX's parasitics
===========  ==================================  ================  ===============  ===========================

The short of run eco-top-13 came back in other places (lane 3's edge in
eco-top-14 and 15), each where the new lane's abstract has an M6
obstruction that the released one lacks. The top's database starts from the
released placement and keeps the released lane's cell; giving the lanes a
cell read from the new abstract left the router on the old obstructions,
as a warning of the layout tool says. The new abstract's 24 to 26 extra
M6 obstructions laid over each lane as obstructions of the top kept the
router off them (eco-top-17), but sign-off then counted 20 end-of-line
markers between top wires on lane pins and those obstructions. Added to the
released lane cell itself (eco-top-18), they leave LVS and routing clean.

In eco-top-14 the hold at FF missed by 2.1 ps on the lane inputs of the
east lanes' feed registers (``lane_data[404]`` to
``u_lane_feed.east_data_1[180]``): their input delays count from a
register of the west group at 256 ps while the capture register hangs from
the north group at 308 ps. The routed repair, with both corners loaded,
read that hold as +3.9 ps. A hold repair with the fast corner alone
(eco-top-15) ran the layout tool's design repair too, which at FF alone
strung BUFx2 cells along a 300 ps wire from the spine to the FEC output
registers and missed setup at SS by 126.6 ps; the corner repairs now leave
slew and load alone. The layout tool's own extraction read the trunk's
branch to lanes 0 and 2 7 ps earlier than sign-off's OpenRCX, which leaves
out no cut resistance, so the balance now reads OpenRCX's parasitics from
the routed DEF; with them the lane pins came within 2 ps in the balance
(eco-top-17), and the clock survey put the worst pair at 25.6 ps (SS) and
29.1 ps (FF), under the 30 ps target for the first time. That top missed
hold at SS by 1.4 ps on the same lane inputs and the IR limit by 0.19 points
at a west feed buffer, and its lane (eco-lane-18) missed the lane's setup.

Holding every start cell in every repair with no cell moves (eco-top-16)
stopped global routing (GRT-0232, an overflow of 27,613 after the repair at
global routing), so the top's repairs keep their moves and its frozen
placement stays open (10,870 to 11,100 start cells moved in eco-top-14 to
18).

Without SLVT for the larger buffers (eco-top-18, against the drop at the
west feed), the drop stayed over the limit at the same cell (1.68%) and the
west latch group kept 36 ps of its lateness, so flat timing put the worst
pair at 44.0 / 44.4 ps; SLVT is allowed again. The lane view's least
period (-0.9 ps at SS with the view's 10% derate) follows from its lane's
setup of +1.4 ps.

Run eco-top-19 was stopped, since its lane (eco-lane-20) was dropped.
Against eco-lane-21's views, which are eco-lane-16's lane again, the top
balanced with SLVT allowed (eco-top-20) passed LVS, routing and port
register skew, and missed hold at FF by 1.2 ps on three lane inputs of the
east lanes' feed registers (``lane_data[425]`` to
``u_lane_feed.east_data_1[201]``), where its hold repairs at one corner
alone, still on the layout tool's own parasitics, had read +10.4 ps and
done nothing. On OpenRCX's parasitics the same repair (eco-top-21) read
-0.6 ps at FF, padded it to +6.3 ps, and broke setup at SS, which it could
not see, by 63.4 ps on 206 lane inputs (``lane_data[437]`` to
``u_lane_feed.east_data_1[213]``). The repairs at one corner alone are
therefore gone, and the routed repair, which sees both corners, asks for
20 ps of hold instead of 10 ps. The IR check of eco-top-20 could not run,
since the lane's whole sign-off run was rewriting the report it reads.

Run eco-top-22 is eco-top-20 without the corner repairs and with 20 ps of
hold asked of the routed repair; it is what the committed files build, and
its whole sign-off run is in ``runs/eco-release-1.1.rst`` (setup +5.8 ps,
hold +11.8 ps, LVS, routing, IR and port register skew clean). A trial of
it with 18 ps of setup asked of the routed repair (eco-top-23,
``TOP_ECO_SETUP_MARGIN=18`` in a build folder of its own, not signed off)
took the flow's own routed setup at SS from +15.1 to +21.8 ps in the
functional mode but only from +11.5 to +12.2 ps in capture mode, where the
ring's inputs set it, so it would not reach release 1.0's +11.6 ps in
sign-off either, and the setting stays.


A window instead of the lanes' mean
-----------------------------------

Run eco-top-22 left the lockup latch groups 15 ps after the lanes' mean at
SS and 14 ps before it at FF, and the worst lane-to-top pair at FF at 35.9
ps. Two causes add up. The balance aimed each group's mean at the lanes'
mean at both corners, so a group whose path scales from SS to FF unlike
the lanes' was left halfway, early at one corner and late at the other.
And the cells it could add scale worse than the lanes' path: the lanes'
registers are 1.58 times as late at SS as at FF, a chain of SLVT BUFx2
1.73 times, and a threshold swap on the routed top moves SS two to three
times as far as FF (the latches' falling edge more still). The clock
survey of eco-top-22 shows the latches' last stage, leaf buffer to latch,
at 51 ps at SS and 22 ps at FF, measured at the falling edge.

The target asks for less than the mean: each top register must lie within
30 ps of every lane register, so within the lanes' latest arrival less 30
ps and their earliest plus 30 ps. The balance now scores a group by how
far its earliest and latest sinks reach past that window at the worse
corner, with 3 ps kept inside (``TOP_ECO_WINDOW_SLOW``,
``TOP_ECO_WINDOW_FAST`` in ``eco/cpr_top/config.mk``, derived there from
the flat run of eco-lane-21 and eco-top-22), and keeps the cell that
leaves the most margin. Its first cell is SLVT BUFx16f (1.60 times as slow
at SS), and SLVT BUFx24 (1.54) joins the list. The routed steps act only
on a tap or leaf whose sinks reach outside the window, and latch leaves
take part, weighed at the falling edge.

Run eco-top-24 (build folder of its own, commit 16a4034's balance without
the routed cells) put every group inside the window at clock-tree time,
but once routed the west latch tap came 14 ps earlier at SS and 13 ps
earlier at FF than its estimate, as a wire would, and no threshold swap
could bring it back at FF without pushing SS out:

::

   Clock balance routed: clock_top_tap_west_latch fall, 10 feed cells, gaps +9.4 / +20.6 ps, then -18.1 / +12.4 ps, +6.0 ps outside the window
   clock survey, OpenRCX parasitics of the final top: worst pair 27.6 ps at SS, 30.0 ps at FF

The routed balance therefore adds cells again where a tap is still outside
(``top_eco_routed_cells``): it reads the placement estimate moved by the
tap's own offset to the extracted top, legalizes only the new cells,
removes the wires of the nets it cut and routes them incrementally, then
extracts again before the threshold steps. Run eco-top-25 is what the
committed files build (commit 16a4034):

::

   Clock balance routed: clock_top_tap_spine rise, 1 cells added, +2.7 ps outside the window, then -2.4 ps by the estimate
   Clock balance routed: clock_top_tap_west_latch fall, 1 cells added, +13.8 ps outside the window, then +0.4 ps by the estimate
   Clock balance routed: clock_top_tap_west_latch fall, 11 feed cells, gaps -16.9 / +3.9 ps, then -11.9 / +5.3 ps, -1.0 ps outside the window
   ECO: after, setup 14.6 ps, hold 20.1 ps, 0 router markers
   ECO: after, setup 13.3 ps, hold 20.1 ps, 0 router markers

The spine latch tap stays 2 ps inside the real window at the balance's
own reading (+2.0 ps past the 3 ps margin); no cell gains there, since it
is late at SS and early at FF. Its sign-off figures are in
``runs/eco-release-1.1.rst`` ("Fifth pass").

A trial of eco-top-25 with 24 ps of setup asked of the routed repair
(eco-top-26, ``TOP_ECO_SETUP_MARGIN = 24``, own build folder, not signed
off) gained 0.1 ps in the flow's mode and 0.3 ps in capture mode, and
cost 4.8 ps of hold in capture mode, since the worst paths are lane
outputs that cross the die on buffer chains; the setting stays at 12 ps.

Run eco-top-27 (own build folder, not committed, not signed off) tried to
give the spine's deskew registers back some of release 1.0's skew: after
the leaf step, each leaf whose registers end paths under 24 ps of setup,
and start paths with more, took a slower threshold voltage, and the other
way round, where its sinks stayed inside the window and their hold above
15 ps. It changed 24 leaves (``clkbuf_leaf_65_clock_top_spine``, the
deskew3 leaf, from 11.9 to 22.7 ps by its own reading before the repair)
and kept the worst pair within the target (26.7 / 26.0 ps in the clock
survey), but once repaired the flow's routed setup at SS fell from +17.8
to +16.3 ps and its capture hold at FF from +15.6 to +13.6 ps: the top
holds a wall of paths within a few ps of each other (FEC output stage,
lane outputs into the lane registers and deskew words, configuration into
the lanes), and each leaf lent to one of them took from another. The step
is not kept, and functional setup stays short of release 1.0's (design
review R58).

Where the top's start cells change
----------------------------------

The frozen check counts 13,372 changed start cells in run eco-top-25. A
comparison of the start DEF with a DEF of each stage's database (written
from the build of eco-top-25; ``scripts/frozen_except.py``'s readers)
splits them as follows:

=========================  =======  ======================  =====
after                      removed  sized to another width  moved
=========================  =======  ======================  =====
clock tree and its repair  4,737    2,582                   3,596
global routing's repair    5,545    2,622                   5,203
routed balance             5,545    2,622                   5,203
routed repairs (final)     5,545    2,624                   5,203
=========================  =======  ======================  =====

Nearly every change comes from the repair after the tree, which takes out
4,737 of release 1.0's repair buffers against the new clock arrivals, and
from the repair at global routing; the routed balance and the routed
repairs change three cells. A frozen placement therefore needs those two
repairs to keep release 1.0's buffers and to hold the start cells as the
lane's do, which runs eco-top-07 (setup 80 ps short without cell moves)
and eco-top-16 (global routing overflowed with every start cell held)
did not manage in their forms. The 2,624 cells sized to another width
could stand in the frozen table as the lane's 285 do.

A trial of eco-top-25 whose repairs before routing keep release 1.0's
buffers and cell footprints (eco-top-28, ``SKIP_BUFFER_REMOVAL = 1`` and
``MATCH_CELL_FOOTPRINT = 1``, as the lane ECO has them; own build folder,
not signed off) took out no start cell but still sized 2,884 to another
width and moved 3,628, and its timing did not close: -35.6 ps of setup
after the tree's repair, and both routed repairs lost slack and were taken
back (-25.0 ps of setup in the flow's mode, -30.0 ps in capture mode). The
settings stay as they were. Run eco-top-31 kept the buffers alone, without
the footprint setting, and ended with the same figures (-35.6 ps after the
tree's repair, -30.0 ps of setup and -21.4 ps of hold routed, both routed
repairs taken back), so the footprint setting changed nothing at the top,
where eco-top-28 also sized 2,884 cells to another width under it. The
setup after the new tree needs the buffer removals.

Where the top's functional setup goes
-------------------------------------

The top's crossing paths had 75 to 139 ps of setup in release 1.0 (run
top-34) and 11 to 19 ps in run eco-top-25, in sign-off's ``setup/func/SS``
endpoint list:

==========================================  =========  ==========
endpoint (start)                            top-34     eco-top-25
==========================================  =========  ==========
deskew3 word[106] (lane 3 out_data[106])    +137.4 ps  +11.6 ps
lane_registers lane_status[109]             +138.9 ps  +14.4 ps
(lane 3 stat_rotation[1])
lane 0 cfg_miss_limit[2]                    +75.7 ps   +14.6 ps
deskew3 word[165]                           +116.6 ps  +15.0 ps
deskew1 word[99]                            +126.3 ps  +15.2 ps
lane_registers lane_frequency[22]           +121.1 ps  +15.8 ps
lane 2 mbist_address[3]                     +88.8 ps   +17.6 ps
lane 3 in_data[95]                          +116.3 ps  +19.3 ps
==========================================  =========  ==========

The lane_status[109] path was timed again with sign-off's netlist, Liberty,
parasitics and constraints at SS in a session of its own, with 5% OCV,
which gave sign-off's slack at both releases:

=================================  ==========  ==========
                                   top-34      eco-top-25
=================================  ==========  ==========
lane 3 clock pin (late)            265.6 ps    226.9 ps
lane view, clock to stat_rotation  374.8 ps    386.1 ps
top's data path                    305.2 ps,   430.5 ps,
                                   6 buffers   10 buffers
capture clock (early)              419.6 ps    393.3 ps
slack                              +138.9 ps   +14.4 ps
=================================  ==========  ==========

The clock sides cancel within 1.2 ps: the lane ECO's views put every
crossing arc later by about the 29.6 ps of extra lane insertion (233.8
against 204.2 ps at SS; clock to output 16 to 30 ps later, input setup 28
ps easier and input hold 29 ps harder on average), and the balance brings
the lane pins that much earlier. The loss is in the top's data path, which
the ECO's repairs build again from release 1.0's placement. On the worst
path, ``u_deskew3.word[106]``, a buffer of the chain
(``load_slew39284``) stands in the south strip, 138 um from its driver
and its load in the row channel, where global routing's repair left it
while the start cells were held. Design review R58 gave the lost
useful skew as the cause; it is not.

The top from the released, repaired database
--------------------------------------------

Run eco-top-29 (own build folders, scripts not kept, not committed) tried
to keep release 1.0's data paths: its start was release 1.0's top after
its routed repairs (``5_2_route.odb`` of run top-34), with the 370 cells
of the released tree taken out, the 4,172 clock pins hung from their four
root nets as in the placement, and every signal wire removed. Against the
new tree the placement estimate read -28.0 to -31.1 ps of setup and -1.2 ps
of hold before the repair after the tree, against -237.3 and -64.7 ps from the
placement in run eco-top-25. The repair after the tree was tried in five
ways:

===============================================  ==================  ============================
repair after the tree                            setup / hold        start cells changed
===============================================  ==================  ============================
start cells held, no buffer removal, no cell     -584.5 / +11.1 ps   a hold buffer legalized 224
moves, start cells put back (the lane's)                             um away; the east2 tree 46.9
                                                                     ps of skew
as above, sizing only cells of failing paths     -406.7 / +11.2 ps   as above
start cells free in legalization, no buffer      -28.0 / +11.1 ps    0 removed, 149 sized, 1,249
removal, no cell moves, failing paths only                           moved
as above, cell moves allowed                     -28.0 / +11.1 ps    not counted
the ECO's own settings                           +1.9 / +8.8 ps      7,782 removed (5,572 of them
                                                                     slew buffers), 7,239 sized,
                                                                     5,903 moved
===============================================  ==================  ============================

The third way was routed to the end. Routed and extracted, the flow's mode
read +13.7 ps of setup and -28.7 ps of hold before its repair, and capture
mode +33.8 and -25.5 ps; the hold repairs, which ask for 20 ps, left
setup at -4.8 and -20.0 ps. Sign-off's slack (``--only slack,frozen``)
gave setup +9.2 ps in the functional, MBIST and TAP modes (a deskew
macro's read data into ``u_fec_output.middle_data[222]``), -18.1 ps in
capture mode (``ring_in_data[34]`` to ``u_ring_node.packet_core``, two
endpoints), +286.1 ps in shift, and hold +11.9 ps. The frozen placement
counted 3,918 start cells moved, by 0.27 um at the median and 10 um at
most, with none removed. The hold that the new tree asks of release 1.0's
data paths costs setup on other paths, so the start stays release 1.0's
placement.

Run eco-top-30 (own build folder, not committed) kept run eco-top-25's
start and settings, but no repair before routing sized a cell down. The
repair after the tree ended at +12.9 ps (eco-top-25: +3.2 ps), but
global routing's repair then stopped at -84.1 ps, the routed repairs
reached +3.6 ps in the flow's reading (eco-top-25: +13.3 ps), and
sign-off read +1.3 ps in the functional, capture, MBIST and TAP modes
(``u_lane1/stat_frequency[14]`` into the lane registers), with 16,004
start cells changed. It is not kept.

Run eco-top-32 (own build folder, not committed, not signed off) left the
start cells free in every legalization before routing. The repair after
the tree ended at -18.7 ps (+3.2 ps with them held), and the routed
repairs at +6.8 ps of setup and +1.1 ps of hold in the flow's reading
(+13.3 and +20.1 ps held), so holding the start cells is not what
lengthens the top's buffer chains.

Run eco-top-33 (own build folder, not committed, not signed off) asked the
repairs before routing for 25 ps of setup. The routed top then read +35.6
ps of setup in the flow's mode before its repair (eco-top-25: -2.5 ps), but
-30.4 ps of hold, and the routed repairs, which ask for 20 ps of hold,
ended at +12.4 ps in the flow's mode and +0.5 ps of setup with +7.8 ps of
hold in capture mode (eco-top-25: +13.3 and +20.1 ps). The setup that the
earlier repairs buy goes to the hold padding of the routed repairs. With
12 ps of hold asked of the routed repairs instead of 20 (eco-top-34, the
same folders and state), they ended at +13.6 ps of setup and +12.8 ps of
hold in capture mode. Both stop where setup meets the routed repairs' own
setup margin of 12 ps, which is the floor of the wall of near-equal paths
that the sign-off runs show: the routed repairs pad hold against the new
tree until that margin is reached.

Runs eco-top-35 to 38 (own build folders, not committed) then raised the
routed repairs' setup margin too, and traded their hold margin against it.
Sign-off figures come from ``--only slack`` runs:

==========  =========  =============  ================  ========================
run         setup      routed setup   flow's reading,   sign-off: setup func /
            margin     / hold         capture pass      capture at SS, hold at FF
            before     margins        (setup / hold)
            routing
==========  =========  =============  ================  ========================
eco-top-25  0          12 / 20 ps     +13.3 / +20.1 ps  +11.6 / +11.6, +15.5 ps
eco-top-35  25 ps      22 / 12 ps     +17.6 / +4.4 ps   +23.5 / +20.5, +0.0 ps
eco-top-36  0          22 / 12 ps     +13.5 / +12.0 ps  not run
eco-top-37  25 ps      22 / 16 ps     +6.8 / +4.6 ps    not run
eco-top-38  25 ps      22 / 20 ps     +9.1 / +7.9 ps    +15.4 / +12.9, +6.0 ps
top-34      release    1.0's flow                       +20.2 / +11.6, +9.9 ps
                                                        (+5.1 in capture,
                                                        shift)
==========  =========  =============  ================  ========================

Release 1.0's setup comes back only with the top's hold given up: the
worst hold in every mode is a lane input into ``u_lane_feed`` at FF, which
sign-off reads about 11 ps below the flow (design review R47), so it sets
the routed hold margin, and the hold that margin pads costs setup on the
crossings. No setting tried gives release 1.0's setup and hold together,
and the committed settings stay.

Giving the cut layers their resistances in the routed repairs' sessions,
as the balance's extraction does, left their readings unchanged to 0.1 ps
(eco-top-39 and 40), so the layout tool's own extraction does not take
them. With the hold margin at 8 ps and the setup margins of eco-top-35,
sign-off read +49.4 ps of functional setup and +30.9 ps in capture mode,
but -0.5 ps of hold at FF on two lane inputs into ``u_lane_feed``
(eco-top-40), which the flow's reading had put at +4.7 ps. The top's setup
has room once the lane inputs' hold is repaired on sign-off's parasitics;
the shift figure would still be short of release 1.0's, since it follows
the lane views' ``mbist_fail`` arcs.

Run eco-top-41 (eco-top-40's build, with a scratch step that is not
committed) added that repair: after the routed repairs it extracted the
top with OpenRCX as the routed balance does, padded hold to 11 ps with
setup kept above 15 ps (1,390 hold buffers, 125 cells sized), and routed
the changed nets again with no router marker. Its extraction read -6.0 ps
of hold before and +12.3 ps after. Sign-off (``--only slack``):

========================  ===========  ===========  ===========
mode                      release 1.0  eco-top-25   eco-top-41
                          (top-34)
========================  ===========  ===========  ===========
func setup SS             +20.2 ps     +11.6 ps     +16.2 ps
capture setup SS          +11.6 ps     +11.6 ps     +14.2 ps
shift setup SS            +329.2 ps    +291.1 ps    +291.6 ps
func hold FF              +9.9 ps      +15.5 ps     +17.8 ps
capture, shift hold FF    +5.1 ps      +16.1 ps     +10.7 ps
========================  ===========  ===========  ===========

The padding now lands on the lane inputs themselves, whose setup into
``u_lane_feed`` is the worst functional path at +16.2 ps. A hold step on
sign-off's parasitics with a margin of its own for those inputs is where
the top's setup can be taken further; the shift figure stays where the
lane views put it.
