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

The design is release 1.2 with its frequency loop repaired (design review
R66) by an ECO on both routed levels: runs lane-16-loop and top-39-loop,
built by commit `b3a31bd`. The repair is a patch on the release's RTL,
`eco/loop/rtl.patch`, with its bench test in `eco/loop/bench.patch`. `rtl/`
and `tb/` hold release 1.2's RTL and bench, from which the flow builds the
ECO's start, and make applies both patches to a copy in `build/loop/src`,
which the ECO's sign-off configurations read. Both repaired levels give
SIGNOFF PASS in whole sign-off runs (29 checks each; the lane's on commit
`e898785`, the top's on commit `b3a31bd`), and every figure of the table
below is at least as good as release 1.2's but the lane's control mutant
score (17 of 20 against 18 of 20) and the CI pre-run's time (67 against 43
minutes). The project's scripts pass on the repaired netlists, but for the
lane-to-top register skew, which stays open as in releases 1.0 and 1.2.

Release 1.2 mends four defects of release 1.0 (the first released frame
after reset, a realign within the skew limit, the TAP's TDO edge and its
update edge), laid out as a new run of the flow at both levels. The ECO
mends a fifth, the frequency loop at the edge of its range. See "State" and
"Releases".

![routed top (run top-39)](doc/images/cpr_top.png)

The routed top (run top-39, whose layout the ECO keeps): the four lanes
about the spine, the deskew macros in two columns in the spine, and the last
FEC stage in the east strip. The routed lane alone (run lane-16) is in
`doc/images/cpr_lane.png`; the ECO removes 11 of its cells and reroutes 28
of its nets.

## Targets and results

Figures are from the frequency loop ECO on release 1.2 and the runs it
names (`runs/`): the repaired lane from run lane-16-loop and its whole
sign-off run on commit `e898785`, the repaired top from run top-39-loop and
its whole sign-off run on commit `b3a31bd` (`runs/loop-eco.rst`), and the
project's scripts on the repaired netlists. Where a figure belongs to
release 1.2's layout, which the ECO keeps, the row names runs lane-16 or
top-39. Paths into the frame and deskew macros rest on their typical-only
views, so they are estimates, and so are power and IR drop.

| target | specification | measured | run |
|---|---|---|---|
| core clock, lane | 0.709 ns, every mode at SS and FF with OCV | sign-off: setup +4.6 ps (SS), hold +4.0 ps (FF). The flow's timer on its own parasitics: setup +3.8 ps, hold +4.2 ps | lane-16-loop |
| core clock, top | 0.709 ns, every mode at SS and FF with OCV | sign-off: setup +10.7 ps (SS), hold +4.4 ps (FF). The flow's timer: setup +8.4 ps at SS, hold +10.4 ps at FF | top-39-loop |
| flat timing across both levels | no negative slack | setup +3.2 ps (SS), hold +17.0 ps (SS) and +5.6 ps (FF), in all ten sessions | `make loop-flat`, top-39-loop |
| skew, lane register to top register | about 30 ps | means 8.2 ps (SS) and 10.0 ps (FF) apart; worst pair 52.3 ps at SS and 56.0 ps at FF (open) | `make loop-flat`, top-39-loop |
| port register skew | 5% of the period (35.45 ps) at every corner | top 24.1 ps (SS), 15.5 ps (TT), 28.1 ps (FF); lane passes (15.6 ps at SS) | top-39-loop, lane-16-loop |
| static IR drop | 0.8% lane, 1.6% top at the workload's power | lane 0.592% (VDD), 0.475% (VSS); top 1.533% (VDD), 1.537% (VSS) | lane-16-loop, top-39-loop |
| SLVT share | at most 35% of cells | lane 10.1% at synthesis and 3.7% placed | `make slvt`, lane-16 |
| lane cells | about 74,000 (estimate) | 90,995 at synthesis of release 1.2, at 2 columns, less the 11 that the ECO removes; the synthesis of the patched RTL that sign-off compares with has 90,678 | lane-16, lane-16-loop |
| top's own cells | about 28,000 (estimate) | 11,101 at synthesis | top-39 |
| lane outline | about 3:2 at 58% | 220.752 x 136 um, 0.581 of it at synthesis | lane-16 |
| die | 2x2 lanes about the spine | 541.504 x 300 um (162,451 um2, goal 164,000 um2) | top-39 |
| SRAMs placed | 36 | 24 in the lanes, 12 in the spine | lane-16, top-39 |
| throughput in lock | 64 symbols a cycle (16 a lane) | 64 at the top, 16 a lane | bench `+test=workload` |
| first released frame | every released symbol the point sent | none wrong from three core resets at 100 units a symbol of offset | bench `+test=first_frame` |
| edge of the frequency range | every released symbol the point sent, for any offset within plus or minus 8,192 units a symbol | none wrong in four aligned frames of every lane at -8,180 and +8,170 units a symbol, with hypotheses m 0 to 3 on lanes 0 to 3 | bench `+test=freq_edge` |
| scan | 32 chains, longest within 2% of shortest | 2,332 to 2,335 flops (ratio 1.0013), 70 lockup latches | `make loop-scan`, top-39-loop |
| shift simulation | every chain on the final netlist | 32 chains, 2,077 bits shifted, none wrong | `make loop-scan`, top-39-loop |
| MBIST and TAP | March C- on 36 macros, IDCODE through the TAP, on the final netlist | IDCODE 0x1C9A7001, BYPASS, MBIST done with no fail flag; a stuck bit flags its macro alone; TDO sampled at the rising edge | `make loop-netsim`, top-39-loop |
| four-state reset | no control output unknown after reset | none unknown on the patched RTL and on the repaired netlists | `make loop-netsim`, top-39-loop |
| equivalence | final netlists equal to the RTL | both proved against the patched RTL, with scan held off | `make loop-equiv`, lane-16-loop, top-39-loop |
| coverage | 90% of lines and branches | lane 99.6% of lines and 99.6% of branches; top 99.5% of lines and 97.8% of branches | sign-off |
| mutants | 26 of 30, and 14 of 20 in control logic | lane 29 of 30 and 17 of 20; top 30 of 30 and 16 of 20 (`runs/loop-eco.rst`) | sign-off |
| power at the workload | (IR analysis only) | lane 144.3 mW at TT; die 720.2 mW at TT | lane-16-loop, top-39-loop |
| hand-off views | GDS, LEF, Liberty, netlists, SPEF and SDC of both levels | 29 views written and read back | `make loop-handoff HANDOFF_RUN=top-39-loop` |
| CI | about 30 minutes | a pre-run on a fresh clone of commit `b3a31bd`, with an empty HOME, passed every step in 67 minutes, over the target, beside the repaired top's whole sign-off run (release 1.2's took 43 minutes) | `.ci/run` |
| sign-off | SIGNOFF PASS at every level | lane SIGNOFF PASS (29 checks); top SIGNOFF PASS (29 checks) | whole sign-off runs of lane-16-loop and top-39-loop |

## State

The RTL froze at commit `81e4b89`. An RTL change since then needs a reason
from a report, a review or a failing test, written in its commit. The four
repairs of design review R61 to R64 are the changes of release 1.2 since
release 1.0 (`runs/rtl-repairs.rst`):

* a lane releases only frames whose header starts at word 800 or later,
  where its carrier estimators have settled, so no released frame carries
  symbols turned by a correction found before the loop closed;
* a deskew restart (realign, skew error, MBIST run) keeps each lane's marker
  that its FIFO still holds, so a realign within the 125-cycle skew limit
  sets no error and loses no frame;
* the TAP launches `jtag_tdo` and a new output `jtag_tdo_enable` on the
  falling edge of TCK;
* MBIST_CTRL and the instruction latch on the falling edge of TCK in
  Update-DR and Update-IR, so a TCK stopped low there still takes effect.

Each has a bench test that fails on the RTL of commit `cb817f4` and passes
now (`first_frame`, `realign`, `tap_tdo`, `tap_update`, one bench run).
The top's layout (run top-39) gives the chains' exit lockup latches a clock
tap of their own, timed from the falling edge that opens them (design
review R65), which brought the top's port register skew at SS within its
bound.

The ECO on release 1.2 repairs the frequency loop (design review R66,
`runs/loop-eco.rst`). The loop takes its step on the wrapped 14-bit
difference, so f follows an offset at the edge of the range, where the
block angle falls on either side of the edge from block to block, and no
lane releases a wrong symbol there. The bench test `freq_edge` (in the run
with `first_frame`) fails on release 1.2's RTL and passes with
`eco/loop/rtl.patch`, and so does the model test `test_edge_of_range`. The
ECO removes the step register's bits 12 and 13 and the 9 cells that only
they read from the routed lane, and the top keeps its routed layout.

What is closed:

* The specification, interface description, design review table, test-mode
  note and integration notes in `doc/`, the full RTL with the loop repair's
  patch, the bit-true model and its cases, and the bench with the repair's
  test, with coverage and mutants at both levels.
* The lane (run lane-16, the ECO's start): synthesis, floorplan on the
  outline frozen with the RTL, 8 scan chains, clock tree, routing with no
  router marker, GDS and its LEF and Liberty views at SS, TT and FF.
* The repaired lane (run lane-16-loop): the ECO on run lane-16's routed
  database, routed with no router marker, its GDS and views. Its whole
  sign-off run gives SIGNOFF PASS (29 checks), with the frozen
  check against run lane-16.
* The top (run top-39): synthesis, floorplan, the supply grid from its
  resistance budget, port buffers on every input that meets a gate, 32
  chains with lockup latches, the clock trunk with a balanced tree for each
  group of the top's registers and one for the exit latches, routing with
  no router marker, and GDS merged with the lanes'.
* The repaired top (run top-39-loop): run top-39's layout with the repaired
  lane's GDS. Its whole sign-off run gives SIGNOFF PASS (29
  checks), with the repaired lane's run as its level below.
* Flat timing across both repaired levels: no negative setup or hold slack
  in any mode at SS or FF.
* The project's scripts on the repaired netlists: scan trace and shift,
  four-state, MBIST and TAP, equivalence of both levels with the patched
  RTL, and the hand-off views. The SLVT share is run lane-16's.

What is open (the first item also stands in `signoff/pending`):

* Skew between lane and top registers in flat timing: up to 52.3 ps at SS
  and 56.0 ps at FF (plan: about 30 ps), open as in release 1.0 (55.8 and
  47.5 ps). The clock survey of release 1.0
  (`runs/clock-survey-1.0.rst`) found its parts: the lanes' own spread,
  the top's span with its lockup latches, and groups that scale unlike the
  lanes from SS to FF. `make signoff`, `make flat-timing` and `make
  loop-flat` end with an error on this item alone.
* `COLUMNS` is 2, the size nearest the estimate. Keeping every register for
  the comparison with the RTL took the lane to 90,995 cells, 23% over the
  estimate.
* No ATPG pattern set or fault coverage figure.
* No `signoff run --release` on the repaired top (the repaired lane passes
  it), so the ECO has no release name yet.

Weaknesses found and left as they are:

* After an MBIST run that tests only some lanes, the other lanes keep
  markers of a frame that the tested lanes dropped, so skew errors are set
  once (the tested lanes', and possibly others') before the lanes align
  again. The specification says so and asks you to clear TOP_STATUS after a
  run.
* Skew of 126 to 130 cycles at the lane inputs blocks every alignment with
  errors of the late lane and the others in turn (specification, Top
  function). Skew beyond 125 cycles is outside the integration rules.
* The bench's twelve runs take 46 to 60 s together on this machine under
  load, over the 40 s that the sign-off command advises, and
  `tb/run_bench.sh` reports that as a failure of its own; the sign-off
  command's bench checks pass and note that the gate-level and mutant
  checks run slower.
* The repaired RTL and bench exist as patches on release 1.2's `rtl/` and
  `tb/` (`eco/loop/`), which make applies to a copy in `build/loop/src`.
  `tb/run_bench.sh` in the tree runs release 1.2's bench; the repaired
  bench runs in the sign-off command's checks of `signoff/*_loop.toml`.
* The bench test `freq_edge` does not check the hypothesis m that each lane
  locks on, since the loop may settle on either side of the edge, 16384
  units a symbol apart, and the fold then takes up a quarter turn more or
  less. Its noise draws share the bench's random stream with other tasks,
  so a trial's symbols differ between the test run alone and in its bench
  run; each run repeats exactly.
* The ECO's make stages (`tools/loop.mk`) repeat the lane's own finish,
  report and view recipes for their own folders.
* Eight mutants survive (`runs/mutants-02.rst`, `runs/loop-eco.rst`). For
  four (top 91, lane 17, 90 and 95) reading the RTL and bench runs on the
  mutated netlists found no port that they change; three control mutants of
  the top (99 and 101, a lane's `tag_release` reset, and 104, the ring
  request synchronizer in `lane_registers`) were not studied. Lane mutant
  106, which the repair's changed text drew in place of a caught one, holds
  the loop's step register enable at 1; reading the pipeline finds no run
  that it changes, but that is no proof, and the lane's control score is 17
  of 20, one below release 1.2's.
* The CI pre-run took 67 minutes beside a sign-off run, over the target of
  about 30 minutes: it builds both levels from the RTL and then the ECO.
* The ECO's sign-off configurations include the levels' locked limits
  files, but their names differ from those files', so the lock check's
  item on limits files of the configuration's name does not apply to them.
* The lane's sign-off run (on commit `e898785`) ran the bench patch before
  its realign check changed (commit `b3a31bd`); the lane's bench runs do
  not run the realign test.
* The lane's outline is held at its RTL-freeze width of 220.752 um while
  synthesis stays within 1% of the utilization. A wider lane moved the top's
  west deskew column against the routing grid, and its pins did not route
  (run top-35, `runs/rtl-repairs.rst`).
* The frequency estimator's fixed-point scaling loses precision at small
  input amplitudes (the cases use an amplitude of 45).
* The frequency and phase estimators repeat about 50 lines of block
  summing, and the two macro models repeat about 18 lines of their fault
  hooks, since the sign-off command takes each macro's model files on
  their own.
* Sign-off's extraction reads setup a few ps and hold about 5 ps below the
  flow's own, so the top's routed repair aims at 12 ps of setup and 10 ps
  of hold.
* The layout flow holds the ring outputs 10 ps further in scan mode than
  the constraints ask, because flat timing, whose port reference the lanes'
  registers set, read them 1.6 ps short of hold at FF in trial top-32.
* The top's chain links are checked for hold in the layout flow, but
  sign-off drops their checks outside shift; the shift bench asserts that
  the chains never shift faster than fourteen core periods.
* The lane's abstract leaves open the lane's own M6 wires that run on from
  a side pin (a 0.2 um stretch beside each pin), since as obstructions they
  broke the end-of-line rule of the top's wires on those pins. Sign-off's
  GDS trace finds no short.
* The ring node's clock in scan mode hangs from the south tap and scales
  from SS to FF like a buffer chain, so it lies after the top's registers
  at SS and before them at FF.
* The exit latches' clock group scales unlike the other port registers
  from SS to FF: it opens 12.5 ps after their mean at SS and 28.1 ps before
  it at FF (bound 35.45 ps), since its balance takes the mean of the two
  corners' gaps.

## Releases

Release 1.0 signs off both levels from the RTL, constraints, flow and
sign-off configuration of commit `a6e286c` (runs lane-14 and top-34,
`runs/release-1.0.rst`). `signoff run --release` gave SIGNOFF PASS on both.
It leaves open the lane-to-top register skew (55.8 ps at SS, 47.5 ps at
FF), and it has the four defects that the repairs above mend.

Release 1.1 was an ECO on release 1.0 that gave the lane a designed clock
tree and built the top's tree again to it (runs eco-lane-21 and eco-top-25).
It met the lane-to-top skew target (25.3 ps at SS, 27.2 ps at FF) but was
not made: the lane's own clock skew goal (24.4 ps against 18 ps) and the
top's frozen placement stayed open, and the top's functional setup fell
short of release 1.0's (`runs/eco-release-1.1.rst`,
`runs/eco-top-trials.rst`, `runs/eco-lane-trials.rst`). The repairs above
are laid out as a new run of the flow, not as an ECO, so the ECO's scripts,
settings and sign-off configurations (`eco/`, `tools/eco.mk`,
`tools/eco_*_setup.tcl`, `tools/eco_lane_hold.tcl`,
`signoff/cpr_*_eco.toml`, `scripts/frozen_except.py`) stay in the tree
outside the build and CI. They run at commit `cb817f4` (`make signoff`
there builds release 1.0's databases and both ECOs).

Release 1.2 is the repaired design: runs lane-16 and top-39, built from
commit `72b93df`. `signoff run --release` on commit `a63fd43`, which
differs from it only in documents and records, gave SIGNOFF PASS on both
levels (`runs/release-1.2.rst`). It leaves open the lane-to-top register
skew (52.3 ps at SS, 56.0 ps at FF) and ATPG, and its frequency loop
releases wrong symbols near the edge of its range (R66).

The frequency loop repair is an ECO on release 1.2 (runs lane-16-loop and
top-39-loop, `runs/loop-eco.rst`), built by commit `b3a31bd`: `make
signoff` builds release 1.2's levels from `rtl/`, makes the ECO and signs
off the repaired levels with `signoff/cpr_lane_loop.toml` and
`signoff/cpr_top_loop.toml`; `make release-1.2` signs off release 1.2 as it
was. Whole sign-off runs of both repaired levels gave SIGNOFF PASS, and
`signoff run --release` on commit `eff3079`, which differs from `b3a31bd`
only in documents and records, gave SIGNOFF PASS on the repaired lane (30
checks, every figure compared with `runs/signoff.csv`). The repaired top
has had no release run yet, so the ECO has no release name.

## Continuous integration

`.ci/run` installs pytest, NumPy and patch, checks that the tools are
present, and runs `make ci`: the model self-checks, the patched copy of the
RTL and bench, the sign-off command's lock, design, bench, coverage and
mutant checks of both repaired levels, both levels to GDS with their routed
checks and early sign-off, the ECO with the repaired levels' routed checks,
the floorplan and scan checks, equivalence of the repaired netlists with
the patched RTL, and the scan, four-state and MBIST runs on the repaired
netlists. The steps run four at a time where their prerequisites allow.
A pre-run of `.ci/run` on a fresh clone of commit `b3a31bd`, with an empty
HOME, passed every step in 67 minutes, beside the repaired top's whole
sign-off run. It built both levels again, its ECO removed the same 11 cells,
and its repaired levels gave the routed figures of runs lane-16-loop and
top-39-loop (lane setup +3.8 ps and hold +4.2 ps, top setup +8.4 ps and
hold +10.4 ps on the flow's parasitics). The clone had no locked limits
beside it, so its lock checks had nothing to compare; the whole sign-off
runs in the work tree compared them and passed.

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
| `eco/` | `loop/`: the frequency loop repair's RTL and bench patches on release 1.2; the rest: the release 1.1 ECO's clock tree scripts and settings, outside the build (they run at commit `cb817f4`) |
| `scripts/` | the project's own checks: floorplan and scan targets, scan chains, routed slack and markers, bump feed points, SLVT share |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools, with their versions |
| `signoff/` | sign-off configurations (`*_loop.toml` for the repaired levels, with the shared `*.setup.toml`), the specification's locked limits and the open items |
| `runs/` | the table of runs, a record of each run that decided something, and the recorded sign-off figures |

## Tools

The project needs the machine's `signoff` command, which is its sign-off,
and the synthesis, layout, simulation and equivalence tools named in
`tools/README.rst`, with OpenROAD-flow-scripts, OpenROAD, the static timer
`sta`, Yosys, Verilator, KLayout and Python 3 with NumPy and pytest.

## Commands

| command | what it does |
|---|---|
| `make ci` | the test command: model self-checks, the patched copy, sign-off of lock, design, bench, coverage and mutants of both repaired levels, both levels to GDS with their routed checks and early sign-off, the ECO and the repaired levels' routed checks, the floorplan checks, equivalence, and the scan, four-state and MBIST runs on the repaired netlists |
| `make signoff` | both levels to GDS, the ECO, the sign-off command on the repaired lane and then the repaired top, and the project's scripts on the repaired netlists, flat timing included |
| `make release-1.2` | both levels of release 1.2 to GDS and the sign-off command on each, without the repair |
| `make loop-src`, `make loop-lane loop-top` | the patched copy of the RTL and bench, the ECO on the routed lane, and the top with the repaired lane |
| `make check-routed-lane-loop check-routed-top-loop` | the repaired levels' routed timing and router markers |
| `make loop-equiv loop-scan loop-netsim loop-flat` | equivalence with the patched RTL, scan trace and shift, four-state and MBIST runs, and flat timing, on the repaired netlists |
| `make loop-handoff HANDOFF_RUN=NAME` | the hand-off views of both repaired levels in `build/handoff_loop` |
| `tb/run_bench.sh` | every bench run of release 1.2 in Verilator (`--sim` for the simulator) |
| `python3 tests/gen_cases.py` | regenerates `tests/cases/` |
| `make report-lane`, `make check-routed-top` | a level of release 1.2 to GDS with its routed timing and checks |
| `make scan-chains shift-sim four-state mbist-tap-sim` | the project's netlist runs on release 1.2's netlists |
| `make flat-timing`, `make equiv-lane equiv-top` | flat timing and equivalence of release 1.2 |
| `make check-floorplan`, `make check-top-floorplan`, `make slvt` | the project's floorplan and threshold checks |
| `make images` | the layout pictures of both levels |
| `make handoff HANDOFF_RUN=NAME` | the hand-off views of release 1.2's levels (GDS, LEF, Liberty, netlists, SPEF, SDC) with their manifest, each read back |
