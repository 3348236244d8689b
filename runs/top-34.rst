Run top-34
==========

The top rebuilt with the lanes of run lane-14 at commit ``a6e286c``, after
trials top-29 to top-32 (``runs/try-two-corner-balance.rst``). Against run
top-28 it has:

- each clock balance decision taken on the mean of the SS and FF gaps
  against the lanes, each group aimed 8 ps ahead of them, with SLVT BUFx2 as
  the balance cell (review rows R28 to R32);
- a ring step that moves a late ring node up the south feed, or gives an
  early one a buffer, and takes back a step that turned it over;
- the routed repair aiming at 10 ps of hold, and holding the ring outputs
  10 ps further in scan mode;
- constraints that tell flat from block timing by the lane's view libraries,
  so flat timing names no hierarchical object.

The balance log of the clock tree stage, gaps of the top's groups against
the lanes' registers after the last round (ps, positive where the group is
early):

::

   Clock balance at slow: lane registers 443.3 ps, gaps spine 2.0, east2 8.7, east0 8.8, south -4.1, north 15.1, east1 6.2, west 14.6
   Clock balance at fast: lane registers 289.0 ps, gaps spine 13.4, east2 3.5, east0 1.6, south 18.6, north 9.0, east1 6.1, west 9.8
   Ring balance at slow: core registers 439.2 ps, ring registers in scan mode 434.3 ps, gap 4.9 ps
   Ring balance at fast: core registers 278.1 ps, ring registers in scan mode 251.9 ps, gap 26.2 ps
   Ring balance: the last step is taken back

The ring node was moved one buffer up the south feed, which left it
further off (mean gap 15.5 ps against -6.4 ps), so it went back to the
south tap, 22.6 ps late at SS and 9.8 ps early at FF against the top's
registers.

The routed repair read:

::

   ECO: before, setup 16.6 ps, hold -86.8 ps
   ECO: after, setup 7.6 ps, hold 11.5 ps, 0 router markers
   ECO: before, setup 26.0 ps, hold -84.0 ps       (capture mode)
   ECO: after, setup 7.3 ps, hold 10.8 ps, 0 router markers

Routed timing, the flow's timer on its own parasitics (``make
check-routed-top``):

.. list-table::
   :header-rows: 1

   * - mode
     - setup SS, flow (ps)
     - hold FF, flow (ps)
   * - func
     - 13.3
     - 14.2
   * - capture
     - 11.3
     - 10.5
   * - mbist
     - 13.3
     - 14.2
   * - shift
     - 38.4
     - 10.5
   * - tap
     - 13.3
     - 14.2

No router marker. The placed and routed floorplan checks pass every item,
with top segments of 121 and 122 flops and the fullest band at 0.66 of its
tracks. The flow took about 6 minutes from synthesis on four threads. Of the
top's 33,760 cells, 26.8% are SLVT (limit 35%), against 21.2% in run
top-28.

Project scripts on the final netlists of runs top-34 and lane-14, all
passing: scan chains (32 traced), scan shift (2,077 bits on 32 chains),
four-state on RTL and netlist, MBIST and TAP (with the stuck-bit run),
equivalence of both levels, both placed floorplan checks, the routed top
floorplan check and the SLVT share.

Flat timing (``make flat-timing``, sign-off's extraction of the top and
the lane) has no negative slack in any of its ten sessions: setup +9.8 ps
(mbist, SS), hold +2.8 ps (capture and shift, SS) and +5.2 ps (capture and
shift, FF). Its summary fails on clock levels alone: lane and top
registers up to 55.8 ps apart at SS and 47.5 ps at FF, with the means
7.8 ps (SS) and 1.4 ps (FF) apart.
