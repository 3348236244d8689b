# igil-CPR

igil-CPR is the carrier-recovery and frame-sync subsystem of a four-lane
DP-QPSK receiver, in ASAP7 at 1.41 GHz. Each lane takes 16 symbols a cycle
(8 a polarization, 7-bit I and Q), removes the frequency offset and carrier
phase with fourth-power estimators, finds the 32-symbol frame header under
its 16 ambiguity hypotheses, holds each frame in SRAM until its hypothesis
resolves, and releases the corrected frame at full rate. The top aligns the
four lanes and hands 4 x 192 bits a cycle, with a frame marker, to the FEC.
It has a register ring, 32 scan chains, March C- MBIST over its 36 SRAMs and
an IEEE 1149.1 TAP.

Both levels give SIGNOFF PASS: the lane partition (run lane-14) and the
top with its four lanes (run top-34), each in a whole sign-off run of its
own, and the project's scripts pass on their final netlists. A `make
signoff` of release 1.0 (now `make signoff-release`) from a clean checkout
rebuilt both levels exactly and gave SIGNOFF PASS at both
(`runs/release-1.0.rst`). One target of
the plan stays open: lane and top registers lie up to 55.8 ps apart, where
the plan asks for about 30 ps. Release 1.0 is made from commit `a6e286c`.
Release 1.1, an ECO on release 1.0 that gives the lane a designed clock
tree and builds the top's tree again to it, is routed at both levels but
not signed off and not made. The committed files build runs eco-lane-21
and eco-top-25: the worst lane-to-top register pair is 25.3 ps at SS and
27.2 ps at FF, within the target at both corners, and flat timing passes
in all ten sessions. The lane passes every sign-off check but its own
clock skew goal, and the top every check but its frozen placement. The
top's functional setup (+11.6 ps) is short of release 1.0's +20.2 ps. See
"State", "Release 1.0" and "Release 1.1, in progress".

![routed top (run top-34)](doc/images/cpr_top.png)

The routed top (run top-34): the four lanes about the spine, the deskew
macros in two columns in the spine, and the last FEC stage in the east
strip. The routed lane alone is in `doc/images/cpr_lane.png`, and the
release 1.1 lane ECO with its clock tree's wires (run eco-lane-14) in
`doc/images/cpr_lane_eco.png`.

## Targets and results

Figures are from commit `a6e286c` and the runs it names (`runs/`): the lane
from run lane-14 and its whole sign-off run (`runs/signoff-lane-14.rst`),
the top from run top-34 and its whole sign-off run
(`runs/signoff-top-34.rst`), and the project's scripts on the final
netlists of those runs. Paths into the frame and deskew macros rest on their
typical-only views, so they are estimates, and so are power and IR drop.

| target | specification | measured | run |
|---|---|---|---|
| core clock, lane | 0.709 ns, every mode at SS and FF with OCV | sign-off PASS: setup +4.6 ps (SS), hold +4.7 ps (FF) | lane-14 |
| core clock, top | 0.709 ns, every mode at SS and FF with OCV | sign-off PASS: setup +11.6 ps (capture, SS), hold +5.1 ps (capture and shift, FF). The flow's timer on its own parasitics: setup +11.3 ps at SS, hold +10.5 ps at FF | top-34 |
| flat timing across both levels | no negative slack | setup +9.8 ps (SS), hold +2.8 ps (SS) and +5.2 ps (FF), in all ten sessions; no hierarchical or unmatched name in the constraints | `make flat-timing`, top-34 |
| skew, lane register to top register | about 30 ps | means 7.8 ps (SS) and 1.4 ps (FF) apart; worst pair 55.8 ps at SS and 47.5 ps at FF | `make flat-timing`, top-34 |
| port register skew | 5% of the period (35.45 ps) at every corner | 29.2 ps at SS, 17.6 ps at TT, 24.4 ps at FF | top-34 |
| static IR drop | 0.8% lane, 1.6% top at the workload's power | lane 0.632% (VDD), 0.558% (VSS); top 1.534% (VDD), 1.534% (VSS) | lane-14, top-34 |
| SLVT share | at most 35% of cells | lane 7.1%, top 26.8%, 8.7% of all | lane-14, top-34 |
| lane cells | about 74,000 (estimate) | 90,443 at synthesis, 96,421 placed and routed with taps and fill, at 2 columns | lane-14 |
| top's own cells | about 28,000 (estimate) | 10,945 at synthesis, 33,760 routed (clock tree, repair and hold buffers) | top-34 |
| lane outline | about 3:2 at 58% | 220.752 x 136 um | lane-14 |
| die | 2x2 lanes about the spine | 541.504 x 300 um (162,451 um2, goal 164,000 um2) | top-34 |
| SRAMs placed | 36 | 24 in the lanes, 12 in the spine | lane-14, top-34 |
| throughput in lock | 64 symbols a cycle (16 a lane) | 64 at the top, 16 a lane | bench `+test=workload` |
| scan | 32 chains, longest within 2% of shortest | 2,330 to 2,332 flops (ratio 1.0009), 64 lockup latches at the lane crossings | `make scan-chains`, top-34 |
| shift simulation | every chain on the final netlist | 32 chains, 2,077 bits shifted, none wrong | `make shift-sim`, top-34 |
| MBIST and TAP | March C- on 36 macros, IDCODE through the TAP, on the final netlist | IDCODE 0x1C9A7001, BYPASS, MBIST done with no fail flag; a stuck bit flags its macro alone | `make mbist-tap-sim`, top-34 |
| four-state reset | no control output unknown after reset | none unknown on RTL and on the routed netlists | `make four-state`, top-34 |
| equivalence | final netlists equal to the RTL | both proved, with scan held off | `make equiv-lane equiv-top`, lane-14, top-34 |
| coverage | 90% of lines and branches | lane 99.6% and 99.6%; top 99.4% and 97.8% | sign-off |
| mutants | 26 of 30, and 14 of 20 in control logic | lane 28/30 and 17/20; top 26/30 and 18/20 | `make ci` |
| power at the workload | (IR analysis only) | lane 144.3 mW, whole chip 719.4 mW at TT | lane-14, top-34 |
| CI | about 30 minutes | `.ci/run` took 31 minutes on a fresh clone of commit `eb34b0c`, beside the top's release run | `.ci/run` |
| sign-off | SIGNOFF PASS at every level | lane PASS (29 checks), top PASS (29 checks) | `runs/signoff-lane-14.rst`, `runs/signoff-top-34.rst` |

## State

The RTL is frozen at commit `81e4b89`. From there on an RTL change needs a
reason from a report, a review or a failing test, written in its commit.

What is closed:

* The specification, interface description, design review table, test-mode
  note and integration notes in `doc/`, the full RTL, the bit-true model
  and its cases, and the bench, with coverage and mutants at both levels.
* The lane (run lane-14): synthesis, floorplan, 8 scan chains of 2,209 or
  2,210 flops, clock tree, routing, GDS and its LEF and Liberty views at
  SS, TT and FF, each from a session of its own. Its whole sign-off run
  gives SIGNOFF PASS (`runs/signoff-lane-14.rst`).
* The top (run top-34): synthesis, floorplan, the supply grid from its
  resistance budget, 32 chains with lockup latches, the clock trunk with a
  balanced tree for each group of the top's registers, balanced at SS and
  FF together, routing with no router marker, and GDS merged with the
  lanes'. Its whole sign-off run gives SIGNOFF PASS
  (`runs/signoff-top-34.rst`).
* Flat timing across both levels: no negative setup or hold slack in any
  mode at SS or FF, and the constraints name no hierarchical object there.
* The project's scripts on the final netlists of runs top-34 and lane-14:
  scan trace and shift, four-state, MBIST and TAP, equivalence of both
  levels, the placed floorplan checks of both levels, the routed top
  floorplan check and the SLVT share.
* `make handoff HANDOFF_RUN=top-34`: 29 hand-off views of runs top-34 and
  lane-14 written from the final databases and read back by the tool that
  takes each, with their manifest.

What is open, with its figure (it also stands in `signoff/pending`):

* Skew between lane and top registers in flat timing: up to 55.8 ps at SS
  and 47.5 ps at FF in release 1.0 (plan: about 30 ps). The clock survey
  of release 1.0 (`runs/clock-survey-1.0.rst`) found four parts: the
  lanes' own spread (33 ps at SS), lanes 1 and 3 against lanes 0 and 2
  (5 ps), the top's own span (48 ps over its registers, 64 ps with its
  lockup latches, whose falling edge comes 25 to 35 ps late at SS), and
  groups that scale unlike the lanes from SS to FF. `make
  signoff-release` and `make flat-timing` end with an error on this item
  alone for release 1.0. The release 1.1 ECO (below) meets it: 25.3 ps at
  SS and 27.2 ps at FF (runs eco-lane-21 and eco-top-25), and `make
  flat-timing` passes on the ECO builds.
* Release 1.1 (runs eco-lane-21 and eco-top-25, commit `16a4034`): the
  lane ECO passes every sign-off check but its own clock skew goal (24.4
  ps against 18 ps; setup +5.23 ps and hold +5.19 ps meet release 1.0's);
  the top ECO passes every check but its frozen placement (13,372 start
  cells moved by its repairs), with setup +11.6 ps in the functional,
  capture, MBIST and TAP modes (release 1.0: +20.2 ps functional, +11.6 ps
  capture) and hold +15.5 ps (release 1.0 +5.1 ps). Each open item stands
  in `signoff/pending`.
* `COLUMNS` is 2, the size nearest the estimate. Keeping every register for
  the comparison with the RTL took the lane to 90,443 cells, 22% over the
  estimate.

Weaknesses found and left as they are:

* The ECO's clock scripts repeat parts of release 1.0's, which stay as
  they are: `eco/cpr_top/cts_post.tcl` is the released top's post-tree step
  with the balance replaced (45 lines alike), and the lane's tap balance and
  tree buffer procedures follow the top's (`duplicates --change --base
  5d91ba7` lists 15 such pairs). `tools/eco_lane_setup.tcl` and
  `tools/eco_top_setup.tcl` repeat release 1.0's routed repair scripts with
  a few lines more, since those must stay as release 1.0 has them, and the
  routed balance's threshold procedures are written once for each level.
* The lane ECO's tree knows only a few data-flow groups: the two one-cycle
  loops share a leaf, but a multiplier's registers or a frame macro and its
  registers can hang from different quarters, and the worst lane setup path
  of run eco-lane-14 was such a multiplier path (design review R43), which
  the threshold step now covers.
* The lane's routed balance by threshold voltage (`LANE_ROUTED_BALANCE`)
  took its clock skew from 24.4 to 20.0 ps but moved the mean that its port
  budgets count from, and no repair brought the input ports back to release
  1.0's setup, so it is off (runs eco-lane-17 to 20).
* The layout tool's own extraction leaves out the cuts' resistances, and
  read the top's trunk branch to lanes 0 and 2 7 ps early against
  sign-off's OpenRCX. The top's routed balance therefore reads OpenRCX's
  parasitics from a DEF of the routed top, but its routed repairs keep the
  tool's own, and ask for 20 ps of hold, since sign-off read the lane inputs'
  hold 11 ps below them (design review R47). Hold repairs at one corner
  alone, which read those inputs as sign-off does, cost 63 ps of setup at
  the other corner and were dropped (R48).
* The top ECO's frozen placement is open: its repairs keep their cell
  moves, since with every start cell held global routing overflowed (run
  eco-top-16). Started from release 1.0's routed and repaired top instead,
  the repairs moved 3,918 start cells by up to 10 um and missed capture
  setup by 18.1 ps (run eco-top-29).
* Functional setup at SS is +11.6 ps against release 1.0's +20.2 ps. The
  top's crossing paths had 75 to 139 ps in release 1.0 and 11 to 19 ps now.
  Their clock sides cancel, since the lane pins take back the lane views'
  29.6 ps of extra insertion. The loss is in the data paths, whose buffer
  chains the ECO's repairs build again from release 1.0's placement (lane
  3's `stat_rotation[1]` path: 430.5 ps through 10 buffers against 305.2
  ps through 6), and the worst path has a buffer 138 um off its chain
  (design review R58, `runs/eco-top-trials.rst`).
* The routed repairs pad hold against the new tree until setup meets their
  own 12 ps margin, whatever the earlier repairs leave them (runs eco-top-33
  and eco-top-34). Raising that margin brings release 1.0's setup back only
  with the hold given up: +23.5 ps of functional setup with +0.0 ps of hold
  at FF (run eco-top-35), since sign-off reads the lane inputs' hold below
  the flow (design review R47). With a hold margin of 8 ps the top reached
  +49.4 ps of functional setup while two lane inputs missed hold by 0.5 ps
  at sign-off (run eco-top-40). A trial hold step on OpenRCX's parasitics
  after the routed repairs (run eco-top-41, not in the flow) then gave
  +16.2 ps of functional and +14.2 ps of capture setup with +17.8 and +10.7
  ps of hold, its padding landing on the same lane inputs. Keeping release 1.0's routed data paths (run
  eco-top-29) left hold misses whose repair cost capture setup.
* The spine latch group stays about 4 ps inside the window at each corner,
  late at SS and early at FF (R57).
* The lane ECO's designed tree has 29.6 ps more insertion at SS than
  release 1.0's (233.8 against 204.2 ps), with six cells from the pin to a
  register where release 1.0 has five. Its views carry that into the
  crossing arcs at SS (clock to output up to 43 ps later, input hold arcs
  15 to 44 ps larger), and the top's shift figure, a delay limit without
  clock latency, loses it. Sixteen taps in place of 64 (trial eco-lane-22),
  no stem buffer (eco-lane-23) and larger trunk buffers (eco-lane-24) each
  raised the placed lane's insertion.
* The lane ECO's frozen exception list is written from one build; a change
  of the ECO's flow needs `make frozen-except-lane` again before sign-off.
* The flat port budgets count from the mean of all registers, which the
  lanes set, so the top's port paths read short in flat timing by the
  lanes' offset from the top (15.6 ps at SS in run eco-top-11).
* The frequency estimator's fixed-point scaling loses precision at small
  input amplitudes (the cases use an amplitude of 45).
* The surviving mutants are listed in `runs/mutants-01.rst`.
* The frequency and phase estimators repeat about 50 lines of block
  summing.
* Sign-off's extraction reads setup a few ps and hold about 5 ps below the
  flow's own, so the top's routed repair aims at 12 ps of setup and 10 ps
  of hold. The two figures of run top-34 stand side by side in
  `runs/signoff-top-34.rst`.
* The layout flow holds the ring outputs 10 ps further in scan mode than
  the constraints ask, because flat timing, whose port reference the lanes'
  registers set, read them 1.6 ps short of hold at FF in trial top-32.
* The top's chain links are checked for hold in the layout flow, but sign-off
  drops their checks outside shift; the shift bench asserts that the chains
  never shift faster than fourteen core periods.
* The lane's abstract leaves open the lane's own M6 wires that run on from
  a side pin (a 0.2 um stretch beside each pin), since as obstructions they
  broke the end-of-line rule of the top's wires on those pins. A top wire of
  another net can still land on one: sign-off's GDS trace finds no short in
  run top-34. The top ECO's shorts (runs eco-top-13 to 15) came instead from
  the released lane cell that its start database keeps: the router read
  the released abstract's obstructions even for instances given the new
  cell. The new abstract's extra M6 obstructions are now added to the
  released cell, and the released cell's own stay, since a box of a
  library cell cannot be taken out (run eco-top-22: LVS and routing clean).
* The ring node's clock in scan mode hangs from the south tap and scales
  from SS to FF like a buffer chain, so it lies 22.6 ps after the top's
  registers at SS and 9.8 ps before them at FF (placed estimate of run
  top-34).

## Release 1.0

Release 1.0 signs off both levels from the RTL, constraints, flow and
sign-off configuration of commit `a6e286c`. `signoff run --release` gave
SIGNOFF PASS on `cpr_lane` (29 checks, build of run lane-14) and on
`cpr_top` (30 checks, build of run top-34), each comparing its figures with
`runs/signoff.csv` (`runs/release-1.0.rst`). It leaves open the lane-to-top
register skew above, which the sign-off command does not measure, and
contains no ATPG pattern set or fault coverage figure. From this release on
the released RTL and scripts stay as they are: a later change is a
scripted ECO on the released databases with a sign-off configuration of its
own.

## Release 1.1, in progress

Release 1.1 is an ECO on release 1.0, which stays as it is and which make
still rebuilds (`make signoff-release`). The lane ECO (`eco/cpr_lane/`)
starts from the released lane's placed, scan-stitched database and builds
its own tree: the clock pins split in four of equal count three times over
to 64 taps, leaf buffers of at most 36 registers under each tap, the two
one-cycle loops' registers on one leaf each, and a balance that sizes the
trunk, taps and leaves at SS and FF, on placement and again after global
routing. It then repairs, routes, repairs hold on the routed database, and
writes the GDS and the views. Every start cell that keeps its width stays
in place; the 285 that repair sized to another width are named in the
frozen table (`make frozen-except-lane`). The top ECO (`eco/cpr_top/`)
starts from the released top's placed database and the new views, hangs the
lockup latches from taps of their own, feeds every tap through a chain of
trunk buffers chosen for both corners, balances the taps at both corners
against the lanes' views, and evens the lane pins again after global
routing. The top's balance keeps each group's earliest and latest
registers inside the window that the 30 ps target leaves round the lanes'
registers, at both corners, rather than aiming at the lanes' mean. Once
routed, and before the routed repairs, the lane takes a setup step that
only changes cells' threshold voltage, and the top gives a tap that is
still outside the window balance cells again, routed incrementally, and
then gives the trunk's two lane branches, each tap's own feed and balance
cells and each leaf of its groups' trees that reach outside the window the
threshold voltage that brings them in, on OpenRCX's parasitics of the
routed top. Each has its own
sign-off configuration with a frozen table (`signoff/cpr_lane_eco.toml`,
`signoff/cpr_top_eco.toml`), and `make signoff` runs both ECOs from release
1.0's databases, their sign-off and the project's scripts on their
netlists.

Three tree designs were carried to routing (`runs/eco-lane-trials.rst`,
`runs/eco-release-1.1.rst`), the third then gained the routed steps, and
the top's balance then the window (`runs/eco-top-trials.rst`). Against
release 1.0:

| figure | release 1.0 | first pass (quartered H-tree) | third design | third design, routed steps | window balance |
|---|---|---|---|---|---|
| runs | lane-14, top-34 | eco-lane-04, eco-top-06, commit `60178d3` | eco-lane-14, eco-top-13, commit `235a3af` | eco-lane-21, eco-top-22, commit `d30acb9` | eco-lane-21, eco-top-25, commit `16a4034` |
| worst pair, lane to top register, SS / FF | 55.8 / 47.5 ps | 41.3 / 40.5 ps | 50.9 / 45.0 ps | 28.1 / 35.9 ps | 25.3 / 27.2 ps |
| lane spread (sign-off clock skew) | 32.8 ps | 22.6 ps | 24.4 ps | 24.4 ps | 24.4 ps |
| lane insertion, SS / FF | 204.3 / 128.2 ps | 252.9 / 157.7 ps | 234.3 / 142.9 ps | 233.8 / 142.8 ps | 233.8 / 142.8 ps |
| lanes 1 and 3 after lanes 0 and 2, SS / FF | 5.1 / 4.1 ps | 10.3 / 6.1 ps | 1.0 / 1.9 ps | -2.1 / -4.2 ps | 1.1 / 2.1 ps |
| lanes' mean less the top's, SS / FF | 4.9 / 10.8 ps | not recorded | 3.5 / 5.6 ps | -1.8 / 6.3 ps | 0.2 / -1.0 ps |
| lane setup (SS) / hold (FF), sign-off | +4.6 / +4.7 ps | -0.36 / +3.0 ps | +3.86 / +5.19 ps | +5.23 / +5.19 ps | +5.23 / +5.19 ps |
| top setup (SS) / hold (FF), sign-off | +11.6 / +5.1 ps | +16.1 / +4.3 ps | +14.1 / +1.9 ps | +5.8 / +11.8 ps | +11.6 / +15.5 ps |
| flat setup (SS) / hold (FF) | +9.8 / +5.2 ps | +5.7 / -1.0 ps | +2.6 / +5.4 ps | +4.2 / +5.4 ps | +6.9 / +5.4 ps |
| lane clock cells / lane power, TT | 12.3 / 144.3 mW | 17.1 / 149.1 mW | 13.7 / 145.9 mW | 13.7 / 145.9 mW | 13.7 / 145.9 mW |
| lane start cells moved | - | 25,586 | 285, each named | 285, each named | 285, each named |

The second pass of the quartered H-tree (runs eco-lane-06 and eco-top-08)
is in `runs/eco-release-1.1.rst`, and so are the whole sign-off runs of
runs eco-lane-21 and eco-top-25 ("Fourth pass", "Fifth pass"). The lane's
run gives SIGNOFF OPEN (28 checks pass, its clock skew goal open). The
top's run gives SIGNOFF OPEN (28 checks pass, among them slack in every
mode, clocks, routing, LVS, DRC and IR; its frozen placement open, and its
levels check open while the lane's run is). The project's scripts pass on
their netlists: equivalence of both levels, scan trace and shift,
four-state, MBIST and TAP, and flat timing with the clock levels. Release
1.1 is not made: the top's functional, MBIST and TAP setup (+11.6 ps
against +20.2 ps), its shift setup (+291.1 against +329.2 ps) and flat
setup (+6.9 against +9.8 ps) are short of release 1.0's, and the lane's
clock skew goal and the top's frozen placement stay open. The top's loss is
in the data paths of its crossings, which its repairs build again, not in
their clocks (`runs/eco-top-trials.rst`, "Where the top's functional setup
goes"); the shift figure, a delay limit that leaves clock latency out,
follows the lanes' `mbist_fail` arcs, 16 to 43 ps later in the lane ECO's
views, which carry the lane's larger insertion. A `make signoff` from a
clean checkout of commit `0d62bd1` (whose build inputs equal `16a4034`'s)
ran to its end in 82 minutes on
this machine: it rebuilt both ECO levels to the same DEF and netlists as
runs eco-lane-21 and eco-top-25, gave SIGNOFF OPEN on `cpr_lane_eco` (28
checks pass, goals open) and `cpr_top_eco` (28 checks pass, frozen and
levels open), and every project script passed, flat timing with the clock
levels (25.3 / 27.2 ps) included. The ECO stages do not run in CI.
`make handoff-eco HANDOFF_RUN=eco-top-25` wrote the 29 hand-off views of
both ECO levels from the databases of runs eco-lane-21 and eco-top-25
(commit `82b9130`, with the work tree matching it) and read each one back
in 5 minutes. They serve integration trials only: release 1.1 is not signed
off and not made.

## Continuous integration

`.ci/run` installs pytest and NumPy, checks that the tools are present, and
runs `make ci`: the model self-checks, the sign-off command's lock, design,
bench, coverage and mutant checks at both levels, both levels to GDS with
their routed checks and early sign-off, the floorplan and scan checks,
equivalence, and the scan, four-state and MBIST runs on the final
netlists. The steps run four at a time where their prerequisites allow.
`.ci/run` took 19 minutes (`make ci` included) on a fresh clone of commit
`419f21f` on this machine, with an empty HOME and beside a `make signoff`
of the ECOs, and every step passed. Later commits change documents and
records, and fold a repeated loop of the top ECO's balance into one
procedure (commit `f57f3c9`, whose rebuild gives the same DEF and netlist),
which CI does not run.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, interface, design review, integration notes, pictures |
| `rtl/` | SystemVerilog: `lane/` (the partition `cpr_lane`), `top/` (`cpr_top`), `common/` (wrappers) |
| `model/` | bit-true Python model of the lane and the stimulus channel |
| `tests/` | the case generator, its self-checks and the generated cases |
| `tb/` | the top-level bench, the four-state, MBIST and TAP, and scan shift benches, and the macro and cell models |
| `constraints/` | SDC of each level, every mode in one file selected by `SIGNOFF_MODE` |
| `flow/` | floorplan, power grid, placement, scan, clock tree, routing, repair and report scripts of each level (OpenROAD commands), and flat timing |
| `eco/` | the release 1.1 ECO's clock tree scripts and settings of each level, and the clock survey |
| `scripts/` | the project's own checks: floorplan and scan targets, scan chains, routed slack and markers, bump feed points, SLVT share |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools, with their versions |
| `signoff/` | sign-off configurations, the specification's locked limits and the open items |
| `runs/` | the table of runs, a record of each run that decided something, and the recorded sign-off figures |

## Tools

The project needs the machine's `signoff` command, which is its sign-off,
and the synthesis, layout, simulation and equivalence tools named in
`tools/README.rst`, with OpenROAD-flow-scripts, OpenROAD, the static timer
`sta`, Yosys, Verilator, KLayout and Python 3 with NumPy and pytest.

## Commands

| command | what it does |
|---|---|
| `make ci` | the test command: model self-checks, sign-off of lock, design, bench, coverage and mutants at both levels, both levels to GDS with their routed checks and early sign-off, the floorplan checks, equivalence, and the scan, four-state and MBIST runs on the final netlists |
| `make signoff` | release 1.1: both ECOs to GDS from release 1.0's databases, the sign-off command on each, and the project's scripts on their netlists, flat timing included |
| `make signoff-release` | release 1.0: both levels to GDS, the sign-off command on the lane and then the top, and the project's scripts |
| `make eco-lane-abstract`, `make check-routed-top-eco` | the lane ECO and the top ECO to GDS with their routed checks |
| `make clock-survey` | each cell of the core clock's tree at SS and FF, for the lane, the top and the flat design |
| `tb/run_bench.sh` | every bench run in Verilator (`--sim` for the simulator) |
| `python3 tests/gen_cases.py` | regenerates `tests/cases/` |
| `make report-lane`, `make check-routed-top` | a level to GDS with its routed timing and checks |
| `make scan-chains shift-sim four-state mbist-tap-sim` | the project's netlist runs on the final netlists |
| `make flat-timing`, `make equiv-lane equiv-top` | flat timing and equivalence |
| `make check-floorplan`, `make check-top-floorplan`, `make slvt` | the project's floorplan and threshold checks |
| `make images` | the layout pictures of both levels |
| `make handoff HANDOFF_RUN=NAME` | the hand-off views of both levels (GDS, LEF, Liberty, netlists, SPEF, SDC) with their manifest, each read back |
| `make handoff-eco HANDOFF_RUN=NAME` | the same views of both release 1.1 ECO levels in `build/handoff_eco`, not signed off |
