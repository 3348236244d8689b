Clock survey of release 1.0
===========================

Release 1.0 misses one target: lane and top registers lie up to 55.8 ps apart
at SS and 47.5 ps at FF, against about 30 ps (flat clock table of runs lane-14
and top-34). This survey walks the core clock's tree cell by cell on the
routed databases of both runs, and on the flat design, to find where the
insertion and the spread come from.

It was run with ``make clock-survey`` on the builds of runs lane-14 and
top-34, with the parasitics of their release sign-off runs
(``SURVEY_LANE_PARASITICS=build/signoff/lane-release/parasitics`` and
``SURVEY_TOP_PARASITICS=build/signoff/top-release/parasitics``), in mode
``func``. ``eco/clock_report.tcl`` writes one row for each cell on the tree,
and ``eco/clock_report.py`` makes the tables. An arrival is the midpoint of
the early and late arrival, as in the flat clock table, and a latch is timed
from the falling edge, less half a period. The flat survey reproduces the flat
clock table exactly (worst pair 55.8 ps at SS and 47.5 ps at FF, means 438.9
and 446.8 ps at SS), so the tables below account for the whole figure.

The lane alone
--------------

Counted from the lane's clock pin. The lane has no clock gate and no lockup
latch, since both latches of every chain are in the top.

=====  =====  =========================  ======  =================  =============  ==========  ==========
level  cells  masters                    fanout  wire um mean/max   input slew SS  stage SS    stage FF
=====  =====  =========================  ======  =================  =============  ==========  ==========
1      1      BUFx12f                    1       91 / 91            24 ps          21.6 ps     11.3 ps
2      1      BUFx16f                    4       182 / 182          33 ps          31.0 ps     17.5 ps
3      4      3 BUFx16f, 1 BUFx12f       6       150 / 157          54 ps          33.9 ps     18.2 ps
4      24     19 BUFx16f, 5 BUFx12f      16.5    108 / 133          60 ps          40.6 ps     22.2 ps
5      395    346 BUFx12f, 49 BUFx16f    44.8    41 / 92            77 ps          35.0 ps     19.3 ps
=====  =====  =========================  ======  =================  =============  ==========  ==========

The fifth level's inputs arrive between 161 and 181 ps at SS. One more buffer,
with one register behind it, stands at level 6 (repair put it there); that
register is the latest at SS (227.8 ps).

=========================  =====  =====================  =====================
sinks                      pins   SS min / mean / max    FF min / mean / max
=========================  =====  =====================  =====================
registers                  17187  194.9 / 204.2 / 227.8  119.0 / 128.1 / 147.4
registers on port paths    489    201.9 / 210.4 / 222.5  127.1 / 135.5 / 145.7
frame macros' clock pins   6      205.0 / 212.5 / 217.3  128.2 / 136.0 / 139.6
=========================  =====  =====================  =====================

By region (four columns, two rows), the two west columns, which hold the
correlator columns and three quarters of the registers, come at 201.5 to
204.9 ps on average at SS, and the east columns beside the frame macros at
206.6 to 216.4 ps.

Every register is five cells from the pin, so the spread is not one of depth.
The 390 leaf buffers' outputs spread over 33.3 ps at SS and 22.7 ps at FF,
while each leaf buffer reaches its own registers within 0 to 10 ps. The spread
is built in the upper levels, whose nets run 108 to 182 um at fanouts of 4 to
16 from one stage to the next, with unequal lengths to each branch.

The insertion is 204.4 ps at SS and 128.3 ps at FF on average. Five stages of
20 to 40 ps, each driving long M5 wire, make it.

The top and the flat design
---------------------------

The top's trunk reaches the lane clock pins at 242.5 ps (lanes 0 and 2) and
247.6 ps (lanes 1 and 3) at SS. In the flat design the lane's registers then
average 436.4 and 441.5 ps, so the lane's insertion there is about 194 ps,
10 ps less than alone, where the constraints drive its clock pin from a
BUFx2 instead of the trunk's BUFx16f. The top's own
registers hang from seven taps, each with its tree and a chain of balance
buffers (up to 23 cells from the port).

=================  =====  =====================  =====================
level              pins   SS min / mean / max    FF min / mean / max
=================  =====  =====================  =====================
top east0          288    435.1 / 446.5 / 448.6  289.0 / 297.8 / 299.7
top east1          279    447.4 / 449.9 / 452.9  291.4 / 293.6 / 295.9
top east2          206    443.9 / 445.6 / 447.0  294.2 / 295.5 / 298.8
top north          103    426.4 / 430.4 / 433.8  281.0 / 284.4 / 288.1
top south          221    435.9 / 450.9 / 462.4  261.4 / 273.7 / 285.0
top south latches  32     466.6 / 467.4 / 467.9  265.6 / 266.4 / 267.0
top spine          2184   446.3 / 450.8 / 466.3  281.5 / 286.4 / 298.9
top spine latches  16     472.3 / 476.1 / 482.7  291.8 / 295.8 / 302.3
top west           391    418.8 / 421.8 / 424.0  272.8 / 276.4 / 279.3
top west latches   16     444.7 / 445.9 / 447.8  288.0 / 289.9 / 292.6
u_lane0, u_lane2   17676  426.9 / 436.4 / 459.9  276.4 / 285.7 / 304.7
u_lane1, u_lane3   17676  432.0 / 441.5 / 464.9  280.5 / 289.8 / 308.9
=================  =====  =====================  =====================

At SS the worst pair is a lockup latch of the spine (482.7 ps, falling edge)
against the earliest register of lanes 0 and 2 (426.9 ps). Without the
latches it would be the west group's earliest register (418.8 ps) against the
latest of lanes 1 and 3 (464.9 ps), 46.1 ps. At FF it is the south group's
earliest (261.4 ps) against the latest of lanes 1 and 3 (308.9 ps).

The 55.8 ps at SS therefore has four parts:

- the lanes' own spread, 33 ps at SS and 28 ps at FF;
- lanes 1 and 3 against lanes 0 and 2, 5.1 ps at SS and 4.1 ps at FF, from
  the trunk's two branches;
- the top's own spread, 47.6 ps at SS over its registers and 63.9 ps with
  the latches, made of groups whose means differ by up to 29 ps (west against
  spine at SS) and a spine tree of 20 to 25 ps;
- the latches' falling edge, which comes 25 to 35 ps after the rising edge at
  SS behind the long chains of small SLVT balance buffers, whose rise and fall
  delays differ.

The balance step sets each group's mean on the mean of its SS and FF gaps, so
groups whose paths hold different shares of wire and chain (west, south)
come early at one corner and late at the other.

The lane alone therefore cannot close the target: with a lane of no spread at
all, the top's registers alone span 47.6 ps at SS.

Clock power
-----------

At the workload (TT, release sign-off runs), the lane's clock network draws
12.3 mW of the lane's 144.3 mW (8.5%), and the top's 5.3 mW of the top's
719.4 mW, of which the macros draw 693.9 mW.

What follows
------------

The skew budget in the specification's clocking section splits the 30 ps
between the lanes' spread, the top's spread and the offset of the means. The
lane takes a designed tree (runs eco-lane-*), and the top's tree has to reach
its own share, which the release's groups and chains do not.
