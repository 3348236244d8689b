Release 1.1 ECO, first routed pass
==================================

The ECO replaces the lane's clock tree with a designed one on the released
placement of run lane-14 (``make eco-lane-abstract``, run eco-lane-04, flow
files of commit ``60178d3``), and builds the top's clock tree again on the
released placement of run top-34 against the new lane views (``make
eco-top-finish``, run eco-top-06, same commit). Both were routed, repaired
and finished. The lane's whole sign-off run, the top's sign-off of the
logic, timing and layout groups, flat timing with the sign-off parasitics,
and the project's scripts on the ECO netlists were then run. Release 1.1 is
not made: the clock-level target is still missed, and so are some of the
ECO's own targets.

Lane ECO runs
-------------

``make eco-lane-abstract`` from the released placement, each run in a build
folder of its own. Setup at SS and hold at FF are the flow's routed reports
(one corner a session, the flow's parasitics); the spread is the placed
tree's, as in ``runs/eco-lane-trials.rst``.

============  ==============================================  ==============  =====================
run           change                                          placed spread   routed setup SS /
                                                              SS / FF         hold FF
============  ==============================================  ==============  =====================
eco-lane-01   trial N2 with every start cell held             23.4 / 11.2 ps  +8.9 / -8.0 ps
eco-lane-02   balance at each corner, strong tap cells, hold  17.1 / 13.0 ps  -67.8 / +9.1 ps
              repair at FF with the fast corner alone
eco-lane-03   hold repair with both corners loaded            17.1 / 13.0 ps  +0.3 / +0.7 ps
eco-lane-04   logic kept, the start's buffers kept            17.4 / 13.2 ps  -0.9 / +2.7 ps
eco-lane-06   repair moves no cell                            16.9 / 13.0 ps  -0.7 / +2.0 ps
============  ==============================================  ==============  =====================

Run eco-lane-01 showed the cost of the designed tree on the ports: the
input ports count from the mean clock arrival, so their setup at SS and
their hold at FF share one window, and the tree's larger insertion widens
the OCV taken from it. After routing, the inputs had +8.9 ps of setup and
-8.0 ps of hold. A hold repair with the fast corner alone then broke setup
by 67.8 ps with four RVT hold buffers on an input (run eco-lane-02); with
both corners it closed hold within 1 ps and left setup within 1 ps of zero
(runs eco-lane-03, 04). No padding cell can do better, since each costs 1.6
to 1.8 times at SS what it gives at FF.

Run eco-lane-03's sign-off found that setup repair at high effort had
rebuilt 5,686 register cones, which the frozen table forbids, and that the
frozen check cannot read the layout tool's database. The ECO now keeps the
logic, writes its start as DEF, and keeps the start's buffers (run
eco-lane-04). Setup repair still moved 25,586 start cells, 11,391 of them
mirrored, although legalization held them; with the repair's cell moves
switched off (run eco-lane-06), 3,398 start cells moved, all of them sized
to another width.

Lane sign-off, run eco-lane-04
------------------------------

Whole run of ``signoff/cpr_lane_eco.toml`` with ``--record``: 26 checks
pass; frozen, slack and goals fail.

::

   FAIL  slack        69 of 72 items passed, 279 s
           fail setup/func/SS: -0.000355 ns (at least 0), in_data[124] to u_carrier.u_lane_input.word_data[124]$_DFF_P_/D; 1 of 35751 endpoints miss, by 0.000355 ns in all
   FAIL  frozen       5 of 6 items passed, 324 s
           fail placement: 25586 changes: _105413_ (was 213.084 114.21 R180, is 213.3 113.13 R180), ...
   FAIL  goals        2 of 5 items passed, 0 s
           fail clock_skew_ns: 0.022577 (at most 0.018)
           fail setup_slack_ns: -0.000355 (at least 0.004579)
           fail hold_slack_ns: 0.002985 (at least 0.004665)
   SIGNOFF FAIL cpr_lane_eco (not signed off): 26 passed; failed: frozen, slack, goals; not applicable: antenna, rebuilt, levels, faults, record

The frozen table's logic, ports, pins, pin order and outline pass.

Top ECO, run eco-top-06
-----------------------

The top's tree follows trial T5 of ``runs/eco-top-trials.rst``. Its routed
repair closed the flow's own timing at +11.5 ps of setup (capture, SS) and
+6.4 ps of hold (SS; +8.9 ps at FF), with no router marker. Sign-off of the
logic, timing and layout groups (``--only logic,timing,layout``):

::

   FAIL  frozen       5 of 6 items passed, 90 s
           fail placement: 16427 changes: _11830_ (was 523.044 291.6 R0, is 523.476 291.6 R0), ...
   PASS  slack        120 of 120 items passed, 133 s
   PASS  clocks       49 of 49 items passed, 348 s
   PASS  ir           2 of 2 items passed, 370 s
   figures: ... power_mw=740.37 period_ns=0.709 setup_slack_ns=0.016108 hold_slack_ns=0.004277 ...
   SIGNOFF FAIL cpr_top_eco (not signed off): 19 passed; failed: frozen; not applicable: antenna; not run: lock, design, bench, coverage, mutants, gatesim, drc, lvs, rebuilt, levels, goals, faults, record

The decks, the function group and the levels check were not run; levels
would fail while the lane's ECO run fails.

Flat timing and clock levels
----------------------------

``make flat-timing`` on the ECO netlists with the sign-off parasitics of
both runs (``FLAT_BUILD=build/flat_eco``): setup holds in every mode (+5.7
ps at SS in func); hold misses by 1.0 ps at FF on output ``fec_data[463]``
in func, mbist and tap, and by 0.3 ps in capture and shift.

=================================  ===================  ===================
figure                             release 1.0 SS / FF  ECO SS / FF
=================================  ===================  ===================
lane insertion (lane alone, mean)  204.3 / 128.2 ps     252.9 / 157.7 ps
lane spread (sign-off clock skew)  32.8 ps              22.6 ps
lanes in flat, all four            426.9-464.9 /        444.2-477.0 /
                                   276.4-308.9 ps       284.0-306.7 ps
lanes 1 and 3 after 0 and 2        5.1 / 4.1 ps         10.3 / 6.1 ps
top's registers and latches        418.8-482.7 /        435.8-473.1 /
                                   261.4-302.3 ps       266.2-313.9 ps
worst pair (target about 30 ps)    55.8 / 47.5 ps       41.3 / 40.5 ps
lane setup SS / hold FF            +4.6 / +4.7 ps       -0.4 / +3.0 ps
top setup SS / hold FF             +11.6 / +5.1 ps      +16.1 / +4.3 ps
lane clock buffers                 426                  1,011
lane clock power / lane power      12.3 / 144.3 mW      17.1 / 149.1 mW
whole power                        719.4 mW             740.4 mW
=================================  ===================  ===================

The flow's own parasitics had read the worst pair at 38.3 ps at SS and
33.0 ps at FF (``FLAT_BUILD`` of the flow's SPEF files); sign-off's put the
lanes later and the top's FF span wider.

The project's scripts on the ECO netlists: equivalence of both levels
passes, the scan trace and shift pass on all 32 chains (2,077 bits), the
four-state run passes on RTL and netlist, and the MBIST and TAP run passes
with its faulty macro flagged alone.

Second pass: repairs that move no cell
--------------------------------------

With the repairs' cell moves switched off for the lane (commit
``8a31123``; the lane's run eco-lane-06, whose files and results those of
the commit reproduce) and the top built again against its views (run
eco-top-08):

::

   cpr_lane_eco, whole run with --record:
   OPEN  slack        69 of 72 items passed, 316 s
           fail setup/func/SS: -0.000455 ns (at least 0), in_data[193] to u_carrier.u_lane_input.word_data[193]$_DFF_P_/D; 1 of 35751 endpoints miss
   OPEN  frozen       5 of 6 items passed, 353 s
           fail placement: 3398 changes: _105423_ (was 74.79 36.72 R0, is 74.52 36.72 R0), ...
   OPEN  goals        2 of 5 items passed, 0 s
           fail clock_skew_ns: 0.023676 (at most 0.018)
           fail setup_slack_ns: -0.000455 (at least 0.004579)
           fail hold_slack_ns: 0.000714 (at least 0.004665)
   SIGNOFF OPEN cpr_lane_eco (not signed off): 26 passed; open: frozen, slack, goals

   cpr_top_eco, --only logic,timing,layout:
   OPEN  frozen       5 of 6 items passed, 118 s
           fail placement: 13377 changes: ...
   FAIL  slack        116 of 120 items passed, 152 s
           fail setup/func/SS: -0.000797 ns (at least 0), u_lane1/stat_locked to u_lane_registers.lane_status[32]$_DFF_P_/D; 1 of 5962 endpoints miss
   FAIL  routing      5 of 7 items passed, 396 s
           fail rules/Corner_Spacing/M6: 2 ..., _05678_ and inst:u_lane3 at 517.348 83.632 um, _05718_ and inst:u_lane3 at 517.044 66.352 um
           fail rules/Short/M6: 1 ..., _05698_ and inst:u_lane3 at 517.092 66.512 um
   SIGNOFF FAIL cpr_top_eco (not signed off): 17 passed; failed: routing, slack; open: frozen

The lane's frozen placement fell from 25,586 moved start cells to 3,398.
Of these, 63 were sized to another width, which legalization has to move;
3,335 kept their cell and 3,314 of them had moved by the end of global
routing, outside the legalization that the ECO holds, most likely where the
tree builder places its own cells. The top lost setup and
routed three M6 markers against lane 3's edge in this pass, where run
eco-top-06 had passed both; the top's repair keeps its cell moves in both.

Reading
-------

The designed lane tree brings the lane's own spread from 32.8 to 22.6 ps
and the top's span at SS from 63.9 to 37.3 ps, and the worst pair from
55.8 to 41.3 ps at SS. Three things keep it over 30 ps: the trunk's two
branches, which the balance evened at placement but routing set 10 ps apart
at SS; the lane's routed spread, 5 ps over its placed figure; and the top's
span at FF, 47.7 ps between the south strip's latches (266.2 ps) and the
west strip's (313.9 ps), whose falling edges moved apart from the placed
estimate once routed. The clock survey of the ECO builds (``make
clock-survey`` with ``SURVEY_OUT=build/clock_survey_eco`` and the ECO's
databases and sign-off parasitics) gives each group's figures. The designed tree costs 39% more clock power in
the lane, 3% of the lane's power, and its 49 ps more insertion costs the
input ports their setup margin, which no tree of this depth returns.

What is next: a lane tree of less insertion (fewer stages under the taps,
or the input registers on a branch that scales from SS to FF unlike the
rest), the trunk's branches evened on the routed database, the latches'
feed chosen for their falling edge at each corner, and sign-off runs of
the lane from commit ``2ecbffe`` on. The clock-level target stays in
``signoff/pending``.

Third pass: a lane tree designed to its leaves
----------------------------------------------

The third tree design (``runs/eco-lane-trials.rst``, "A tree designed to
its leaves") replaces the quartered H-tree and its delay buffers: 64 taps
of equal sink count, leaf buffers of the ECO's own, the two one-cycle loops
on one leaf each, and a balance that only sizes cells, level by level, on
placement and again on global-route parasitics. The ECO now also puts back
every start cell that a repair's own legalizer shifted, holds them in the
routed repairs, sizes within each cell's footprint, and names in its frozen
table the 285 start cells that repair sized to another width. The top ECO
evens the lane pins again after global routing and aims its groups at the
lanes' views (``runs/eco-top-trials.rst``, runs eco-top-10 to 13). Runs
eco-lane-14 and eco-top-13 are what commit ``235a3af`` builds.

::

   cpr_lane_eco, --only timing,frozen,goals (run eco-lane-14):
   PASS  slack        (72 of 73; the only failure was the stale pending row)
   OPEN  goals        1 of 5 items passed
           fail clock_skew_ns: 0.02435 (at most 0.018)
           fail setup_slack_ns: 0.003856 (at least 0.004579)
   figures: period_ns=0.709 setup_slack_ns=0.003856 hold_slack_ns=0.005185
   cpr_lane_eco, --only frozen, with the except list:
   FAIL  frozen       7 of 8 items passed (the only failure was the stale pending row)

   cpr_lane_eco, whole run with --record, once the pending rows were brought up to date:
   PASS  frozen       7 of 7 items passed, 402 s
   PASS  equiv        6 of 6 items passed, 419 s
   PASS  slack        72 of 72 items passed, 798 s
   PASS  drc          3 of 3 items passed, 1412 s
   PASS  gatesim      22 of 22 items passed, 1463 s
   PASS  ir           2 of 2 items passed, 1706 s
   OPEN  goals        3 of 5 items passed
           fail clock_skew_ns: 0.02435 (at most 0.018)
           fail setup_slack_ns: 0.003856 (at least 0.004579)
   figures: ... power_mw=145.94 period_ns=0.709 setup_slack_ns=0.003856 hold_slack_ns=0.005185 ...
   SIGNOFF OPEN cpr_lane_eco (not signed off): 28 passed; open: goals

The lane ECO now passes every check of the sign-off command but its own
goals. Its clock cells draw 13.7 mW at the workload (625 cells) against
release 1.0's 12.3 mW (426) and the first pass's 17.1 mW, and the lane 145.9
mW against 144.3 mW: the 1.4 mW buy a lane spread of 24.4 ps against 32.8
ps and the port paths' window.

The top's runs of the sign-off command on run eco-top-13::

   cpr_top_eco, --only logic,timing,layout (run eco-top-13):
   OPEN  frozen       fail placement: 15987 changes
   FAIL  clocks       37 of 49 items passed
           fail port_skew/func/SS/core_clk: 0.043667 ns (at most 0.03545), u_fec_output.fec_data[365]$_DFF_P_/CLK at 0.4837, mean 0.4401; 279 of 1252 port registers over
   OPEN  routing      fail rules/Lef58EolKeepOut/M6: 3 ..., _05223_ and inst:u_lane1 at 517.316 233.152 um
                      fail rules/Short/M6: 1 ..., _05223_ and inst:u_lane1 at 517.316 233.168 um
   PASS  slack (120 of 120), electrical, equiv, rtl, crossings, grid, macros, power, ir
   figures: ... power_mw=726.7 period_ns=0.709 setup_slack_ns=0.014072 hold_slack_ns=0.001903 ...

   cpr_top_eco, whole run with --record (run eco-top-13):
   PASS  drc          3 of 3 items passed, 2051 s
   FAIL  lvs          6 of 7 items passed, 1199 s
           fail shorts: 1 shorts: _05223_ to _05231_
   OPEN  levels       fail cpr_lane: build/signoff/cpr_lane_eco/report.json says OPEN
   PASS  goals        2 of 2 items passed
   SIGNOFF FAIL cpr_top_eco (not signed off): 25 passed; failed: lvs; open: frozen, routing, clocks, levels

The short is where the M6 markers stand: a top wire of net ``_05223_``
lands on lane 1's own M6 stretch beside a side pin of net ``_05231_``,
which the lane's abstract leaves open so that the top's wires on that pin
keep the end-of-line rule (a weakness the README lists since release 1.0).
The router, which reads the abstract, did not see it.

The lane's worst setup path now runs inside a multiplier of the frequency
estimator, from a register under one quarter of the tree to one under
another: the two clock paths part at the root, and the sizing left the
capture 20 ps before the launch at SS. Setup on the input ports, which
missed in the first two passes, now holds with margin.

Flat timing (``make flat-timing`` with the sign-off parasitics of both
runs, ``FLAT_BUILD=build/flat_eco``):

=================================  ===================  ===================  ===================
figure                             release 1.0 SS / FF  first pass SS / FF   third pass SS / FF
=================================  ===================  ===================  ===================
lane insertion (lane alone, mean)  204.3 / 128.2 ps     252.9 / 157.7 ps     234.3 / 142.9 ps
lane spread (sign-off clock skew)  32.8 ps              22.6 ps              24.4 ps
lanes 1 and 3 after 0 and 2        5.1 / 4.1 ps         10.3 / 6.1 ps        1.0 / 1.9 ps
lanes less top, mean               4.9 / 10.8 ps        not recorded         3.5 / 5.6 ps
worst pair (target about 30 ps)    55.8 / 47.5 ps       41.3 / 40.5 ps       50.9 / 45.0 ps
lane setup SS / hold FF            +4.6 / +4.7 ps       -0.4 / +3.0 ps       +3.9 / +5.2 ps
top setup SS / hold FF (alone)     +11.6 / +5.1 ps      +16.1 / +4.3 ps      +14.1 / +1.9 ps
flat setup SS / hold FF            +9.8 / +5.2 ps       +5.7 / -1.0 ps       +2.6 / +5.4 ps
lane frozen placement              -                    25,586 moved         285, all named
lane clock cells / power (TT)      12.3 / 144.3 mW      17.1 / 149.1 mW      13.7 / 145.9 mW
=================================  ===================  ===================  ===================

The top's runs against this lane (``runs/eco-top-trials.rst``) first
evened the lane pins again after global routing, which routing had set 19
ps apart, and then aimed the top's groups at the lanes' views instead of 8
ps ahead of them. With both, flat timing passes setup and hold in all ten
sessions, and the lanes' and the top's means stand 3.5 ps (SS) and 5.6 ps
(FF) apart. The worst pair, 50.9 / 45.0 ps, is now set by each lane's
spread and by the top's own span: the FEC output registers of the east
strip come up to 44 ps after the top's mean, which also fails the top's
port register skew in sign-off.

The clock survey of the routed builds (``make clock-survey`` with
``SURVEY_OUT=build/clock_survey_eco`` and the ECO databases and sign-off
parasitics) reproduces the flat figures and shows where the top's span
lies. Each group's mean at SS, against the lanes' 443.5 ps:

===========  =========  ===============  ===============
group        registers  mean SS ps       mean FF ps
===========  =========  ===============  ===============
spine        2,208      431.6            265.1
west         391        429.1            270.1
north        103        443.7            276.8
east0        288        452.0            295.9
east2        206        451.3            282.7
south        223        457.2            282.7
east1        279        481.1            311.3
===========  =========  ===============  ===============

The balance had left every group within 6 ps of its aim at both corners on
the placement estimate (``4_1_cts.log``); once routed, the middle third of
the east strip, which holds the FEC output registers, came 38 ps after the
lanes and the spine 12 ps before them. The east strip's taps are fed through
the longest chains of trunk buffers, whose wires the estimate takes on M5.
A late group needs a shorter feed, which no balance cell gives, so the next
step is to weigh the feeds again on global-route parasitics, as the lane
pins now are.

The project's scripts on the final netlists of runs eco-lane-14 and
eco-top-13 pass: equivalence of both levels, the scan trace (32 chains) and
the shift simulation (2,077 bits), the four-state run on RTL and netlist,
and the MBIST and TAP run with its faulty macro flagged alone.

Reading
~~~~~~~

The third design took the lane's insertion from 253 to 234 ps at SS and
gave the port paths their window back (setup plus hold from 0.3 to 9.0 ps,
against release 1.0's 9.3 ps), and its frozen placement now holds every
start cell that kept its width. It did not close the clock levels: the
lane's spread stays at 24 ps, set by wire that does not scale from SS to
FF around the frame macros (R40), and the top's own span, whose east strip
comes up to 44 ps after its mean, now sets the worst pair. Three
different tree designs (the binary and quartered H-trees of the first
trials and passes, and this one) have left the worst pair over 30 ps, and
this one's timing is not yet as good as release 1.0's in every mode (lane
setup 0.7 ps short of release 1.0's, top hold 3.2 ps short, and the top's
port register skew over its limit), and its top has a short, so release
1.1 is not made from it.

Fourth pass: balance on the routed databases
--------------------------------------------

The third design's trees stay; the ECO gains steps on the routed
databases (``runs/eco-lane-trials.rst``, "Balance and setup steps on the
routed lane", and ``runs/eco-top-trials.rst``, "Balance on the routed
top"). The lane takes a threshold-only setup step after its routed hold
repair. The top gives the trunk's two lane branches, each tap's own feed
and balance cells and each leaf of its groups' trees the threshold voltage
that brings them nearest the lanes at both corners, on OpenRCX's parasitics
of the routed top, before its routed repairs; its routed repair asks for
20 ps of hold; and the new lane abstract's own M6 obstructions join the
released lane cell that the top's router reads. Runs eco-lane-21 and
eco-top-22 are what the committed files build (commit ``d30acb9`` and
later, which change only documents and records).

::

   cpr_lane_eco, whole run with --record (run eco-lane-21):
   PASS  frozen 7/7, equiv 6/6, slack 72/72, drc 3/3, lvs 7/7, ir 2/2, gatesim 22/22, mutants 2/2
   OPEN  goals        4 of 5 items passed
           fail clock_skew_ns: 0.02435 (at most 0.018)
   figures: power_mw=145.94 period_ns=0.709 setup_slack_ns=0.005228 hold_slack_ns=0.005185 ...
   SIGNOFF OPEN cpr_lane_eco (not signed off): 28 passed; open: goals

   cpr_top_eco, whole run with --record (run eco-top-22):
   PASS  slack        120 of 120 items passed
   PASS  clocks       49 of 49 items passed
   PASS  routing      6 of 6 items passed
   PASS  lvs          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   OPEN  frozen       fail placement: 16829 changes (start cells moved by the top's repairs)
   OPEN  levels       fail cpr_lane: build/signoff/cpr_lane_eco/report.json says OPEN
   figures: ... power_mw=727.74 period_ns=0.709 ...
   SIGNOFF OPEN cpr_top_eco (not signed off): 28 passed; open: frozen, levels

Worst slack of each mode of the top, setup at SS and hold at FF, from the
sign-off run's reports (``core_clk``):

========  ============  ===========
mode      setup SS ps   hold FF ps
========  ============  ===========
func      +6.0          +11.9
capture   +5.8          +11.8
mbist     +6.0          +11.9
shift     +343.5        +11.8
tap       +6.0          +11.9
========  ============  ===========

Flat timing (``make flat-timing`` with the sign-off parasitics of both
runs, ``FLAT_BUILD=build/flat_eco``) passes setup and hold in all ten
sessions (setup +4.2 ps in capture at SS, hold +5.4 ps in shift at FF) and
fails the clock levels at FF alone:

::

   corner  clock     lanes less top, mean (ps)  worst pair (ps)  within 30 ps
   SS      core_clk  -1.8                       28.1             yes
   FF      core_clk  6.3                        35.9             no

=================================  ===================  ===================  ===================
figure                             release 1.0 SS / FF  third pass SS / FF   fourth pass SS / FF
=================================  ===================  ===================  ===================
worst pair (target about 30 ps)    55.8 / 47.5 ps       50.9 / 45.0 ps       28.1 / 35.9 ps
lanes less top, mean               4.9 / 10.8 ps        3.5 / 5.6 ps         -1.8 / 6.3 ps
lane spread (sign-off clock skew)  32.8 ps              24.4 ps              24.4 ps
lane setup SS / hold FF            +4.6 / +4.7 ps       +3.86 / +5.19 ps     +5.23 / +5.19 ps
top setup SS / hold FF (alone)     +11.6 / +5.1 ps      +14.1 / +1.9 ps      +5.8 / +11.8 ps
flat setup SS / hold FF            +9.8 / +5.2 ps       +2.6 / +5.4 ps       +4.2 / +5.4 ps
top LVS, routing, port skew        pass                 fail                 pass
lane power (TT)                    144.3 mW             145.9 mW             145.9 mW
=================================  ===================  ===================  ===================

The clock survey of the two runs (``make clock-survey`` with
``SURVEY_OUT=build/clock_survey_eco``) shows what is left at FF: the lanes'
registers span 270.4 to 299.0 ps there, and the top's spine, which holds
2,184 of its registers, stands at 271.2 ps on average, 11 ps before the
lanes' mean, while at SS it stands 5 ps after it. A delay that scales like
the spine's path from SS to FF cannot close both; only a path with the
lanes' share of wire could. The lockup latches' falling edge comes 13 to
16 ps before the lanes' mean at FF as well.

The project's scripts on the final netlists of runs eco-lane-21 and
eco-top-22 pass: equivalence of both levels, the scan trace (32 chains)
and the shift simulation (2,077 bits), the four-state run on RTL and
netlist, and the MBIST and TAP run with its faulty macro flagged alone.

Release 1.1 is still not made. The worst pair meets the target at SS for
the first time, and not at FF; the top's setup (+5.8 ps) is short of
release 1.0's +11.6 ps, on the ring's inputs in capture mode and on the
lane feed registers' paths into the east lanes' inputs (+6.0 ps), and so
is flat setup (+4.2 against +9.8 ps); the top's frozen placement and the
lane's clock skew goal stay open.

Fifth pass: the top's balance into the window
---------------------------------------------

The lane stays as in the fourth pass (run eco-lane-21). The top's balance
now keeps each group's earliest and latest registers inside the window
that the 30 ps target leaves round the lanes' registers, at both corners,
instead of aiming the group's mean at the lanes' mean; it chains the cells
that shrink least from SS to FF first; and on the routed top it gives a
tap still outside the window balance cells again, routed incrementally,
before the threshold steps (``runs/eco-top-trials.rst``, "A window instead
of the lanes' mean"). Run eco-top-25 is what the committed files build
(commit ``16a4034`` and later; those change documents and records, and
``f57f3c9`` folds a repeated loop of the balance into one procedure, whose
rebuild gives the same DEF and netlist).

::

   cpr_top_eco, whole run with --record (run eco-top-25):
   PASS  slack        120 of 120 items passed
   PASS  clocks       49 of 49 items passed
   PASS  routing      6 of 6 items passed
   PASS  lvs          7 of 7 items passed
   PASS  drc          3 of 3 items passed
   PASS  ir           2 of 2 items passed   (1.5391% VDD and VSS, at most 1.6%)
   OPEN  frozen       fail placement: 13372 changes
   OPEN  levels       fail cpr_lane: build/signoff/cpr_lane_eco/report.json says OPEN
   figures: ... cell_area_um2=4144.8 power_mw=728.25 setup_slack_ns=0.011588 hold_slack_ns=0.015468 ...
   SIGNOFF OPEN cpr_top_eco (not signed off): 28 passed; open: frozen, levels

Worst slack of each mode of the top from the sign-off run's reports
(``core_clk``), against release 1.0 (run top-34):

========  ======================  ======================
mode      setup SS ps, 1.0 / 1.1  hold FF ps, 1.0 / 1.1
========  ======================  ======================
func      +20.2 / +11.6           +9.9 / +15.5
capture   +11.6 / +11.6           +5.1 / +16.1
mbist     +20.2 / +11.6           +9.9 / +15.5
shift     +329.2 / +291.1         +5.1 / +16.1
tap       +20.2 / +11.6           +9.9 / +15.5
========  ======================  ======================

The worst setup path in every mode but shift is now a lane output that
crosses the die on 15 buffers into a spine deskew register
(``u_lane3/out_data[106]`` to ``u_deskew3.word[106]``, +137.4 ps in release
1.0). The clock sides of such crossings cancel within about a ps; the
repairs rebuild their buffer chains from release 1.0's placement, and one
buffer of this chain stands 138 um away in the south strip
(``runs/eco-top-trials.rst``, "Where the top's functional setup goes";
design review R58). Capture setup
equals release 1.0's to 0.1 ps (+11.588 against +11.643 ps). Port register
skew of ``core_clk`` is 10.7 ps at SS and 10.5 ps at FF in ``func``.

Flat timing (``make flat-timing`` with the sign-off parasitics of both
runs, ``FLAT_BUILD=build/flat_eco``; the top's were read from a partial
sign-off run of eco-top-25 whose extraction equals the whole run's but for
its date line) passes every session and the clock levels at both corners:

::

   corner  mode     setup WNS (ps)  hold WNS (ps)  result
   SS      func     6.9             37.9           pass
   SS      capture  6.9             31.5           pass
   SS      shift    17.8            24.8           pass
   FF      func     150.9           12.5           pass
   FF      shift    265.8           5.4            pass

   corner  clock     lanes less top, mean (ps)  worst pair (ps)  within 30 ps
   SS      core_clk  0.2                        25.3             yes
   FF      core_clk  -1.0                       27.2             yes
   flat summary: PASS

The worst flat setup path lies inside a lane (a derotator multiplier,
+6.9 ps), and the worst hold path too (a correlator count in shift at FF,
+5.4 ps); release 1.0's flat figures were +9.8 and +5.2 ps.

=================================  ===================  ===================  ===================
figure                             release 1.0 SS / FF  fourth pass SS / FF  fifth pass SS / FF
=================================  ===================  ===================  ===================
worst pair (target about 30 ps)    55.8 / 47.5 ps       28.1 / 35.9 ps       25.3 / 27.2 ps
lanes' span (S_lanes)              38.0 / 32.5 ps       25.1 / 29.8 ps       24.3 / 27.7 ps
top's span (S_top)                 63.9 / 40.9 ps       30.4 / 30.9 ps       23.7 / 22.1 ps
lanes less top, mean               4.9 / 10.8 ps        -1.8 / 6.3 ps        0.2 / -1.0 ps
top setup SS / hold FF (alone)     +11.6 / +5.1 ps      +5.8 / +11.8 ps      +11.6 / +15.5 ps
top functional setup SS            +20.2 ps             +6.0 ps              +11.6 ps
flat setup SS / hold FF            +9.8 / +5.2 ps       +4.2 / +5.4 ps       +6.9 / +5.4 ps
top cell area (sign-off)           3,936.2 um2          4,169.7 um2          4,144.8 um2
whole power (TT)                   719.4 mW             727.7 mW             728.3 mW
top's own clock power (TT)         5.3 mW               not recorded         7.3 mW
top's placed cells                 33,760               not recorded         36,448
=================================  ===================  ===================  ===================

The top's clock power rises by 2.0 mW (0.3% of the whole chip's power)
for the balance chains and feeds that bring its taps to the lanes'
insertion. The spans and means of the release 1.1 columns come from flat timing's
clock table (``build/flat_eco``), those of release 1.0 from its clock
survey. The clock survey of the routed top on OpenRCX's parasitics of its
final DEF (eco-top-25, a scratch run of ``make clock-survey``) puts the
top's groups as follows at SS / FF: the spine 423.2 to 444.7 / 267.8 to
282.0 ps, the spine latches 443.2 to 446.9 / 264.8 to 266.4 ps, the west
latches 440.4 to 443.8 / 267.8 to 274.4 ps, the south latches 440.9 to
441.5 / 271.6 to 272.3 ps, against the lanes' 421.6 to 445.9 / 264.3 to
290.8 ps. The latch groups keep the corner split of their path, late at SS
and early at FF, but now inside the window.

The project's scripts on the final netlists of runs eco-lane-21 and
eco-top-25 pass: equivalence of the top, the scan trace (32 chains) and the
shift simulation (2,077 bits), the four-state run on RTL and netlist, and
the MBIST and TAP run. The lane's netlist is that of the fourth pass, whose
equivalence stands.

Release 1.1 is still not made. The clock levels now meet the target at
both corners, and the top's hold in every mode and its capture setup are
no worse than release 1.0's, but its functional, MBIST and TAP setup
(+11.6 against +20.2 ps) and shift setup (+291.1 against +329.2 ps) and
flat setup (+6.9 against +9.8 ps) are, and the lane's clock skew goal and
the top's frozen placement stay open.

A ``make signoff`` from a clean checkout of commit ``0d62bd1``, whose
build inputs equal ``16a4034``'s, ran to its end in 4,895 s with exit code
0. It rebuilt release 1.0's databases and both ECOs, and the ECOs' final
DEF and netlists equal those of runs eco-lane-21 and eco-top-25 byte for
byte. Its sign-off runs gave the same verdicts::

   SIGNOFF OPEN cpr_lane_eco (not signed off): 28 passed; open: goals
   SIGNOFF OPEN cpr_top_eco (not signed off): 28 passed; open: frozen, levels
   equiv-lane: PASS, equiv-top: PASS, scan chains: PASS (32 chains),
   scan shift: PASS, 2077 bits checked on 32 chains, FOUR-STATE PASS,
   MBIST-TAP PASS, flat summary: PASS (worst pair 25.3 ps at SS, 27.2 ps at FF)
