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

The design is **not signed off**. The lane partition gives SIGNOFF PASS.
The top (run top-28) passes 27 of the sign-off command's checks and fails
two by small margins: setup -0.05 ps on one capture-mode path, and port
register skew at FF (39.6 ps against 35.45 ps). Release 1.0 is not made.
See "State".

![routed top (run top-28)](doc/images/cpr_top.png)

The routed top (run top-28): the four lanes about the spine, the deskew
macros in two columns in the spine, and the last FEC stage in the east
strip. The routed lane alone is in `doc/images/cpr_lane.png`.

## Targets and results

Figures are from commit `0c4d36a` and the runs it names (`runs/`): the lane
from run lane-14 and its whole sign-off run (`runs/signoff-lane-14.rst`),
the top from run top-28 and its whole sign-off run
(`runs/signoff-top-28.rst`), and the project's scripts on the final
netlists of those runs. Paths into the frame and deskew macros rest on their
typical-only views, so they are estimates, and so are power and IR drop.

| target | specification | measured | run |
|---|---|---|---|
| core clock, lane | 0.709 ns, every mode at SS and FF with OCV | sign-off PASS: setup +4.6 ps (SS), hold +4.7 ps (FF) | lane-14 |
| core clock, top | 0.709 ns, every mode at SS and FF with OCV | sign-off: setup -0.05 ps (capture, SS, one end), every other mode passes; hold +3.05 ps (FF). The flow's timer on its own parasitics: setup +9.4 ps (capture) and +11.8 ps (func) at SS, hold +6.5 ps at FF | top-28 |
| flat timing across both levels | no negative slack | setup +3.7 ps (capture, SS); hold -16.4 ps at FF on 49 `ring_out_data` outputs in capture and shift; every session also fails on 36 hierarchical names in the constraints | `make flat-timing`, top-28 |
| skew, lane register to top register | about 30 ps | means 7.7 ps (SS) and 5.8 ps (FF) apart; worst pair 55.4 ps at SS and 71.9 ps at FF | `make flat-timing`, top-28 |
| port register skew | 5% of the period (35.45 ps) at every corner | 19.2 ps at SS, 30.2 ps at TT, 39.6 ps at FF on 3 of 1,252 port registers | top-28 |
| static IR drop | 0.8% lane, 1.6% top at the workload's power | lane 0.632% (VDD), 0.558% (VSS); top 1.533% (VDD), 1.533% (VSS) | lane-14, top-28 |
| SLVT share | at most 35% of cells | lane 7.1%, top 21.2%, 8.2% of all | lane-14, top-28 |
| lane cells | about 74,000 (estimate) | 90,443 at synthesis, 96,421 placed and routed with taps and fill, at 2 columns | lane-14 |
| top's own cells | about 28,000 (estimate) | 10,945 at synthesis, 33,829 routed (clock tree, repair and hold buffers) | top-28 |
| lane outline | about 3:2 at 58% | 220.752 x 136 um | lane-14 |
| die | 2x2 lanes about the spine | 541.504 x 300 um (162,451 um2, goal 164,000 um2) | top-28 |
| SRAMs placed | 36 | 24 in the lanes, 12 in the spine | lane-14, top-28 |
| throughput in lock | 64 symbols a cycle (16 a lane) | 64 at the top, 16 a lane | bench `+test=workload` |
| scan | 32 chains, longest within 2% of shortest | 2,330 to 2,332 flops (ratio 1.0009), 64 lockup latches at the lane crossings | `make scan-chains`, top-28 |
| shift simulation | every chain on the final netlist | 32 chains, 2,077 bits shifted, none wrong | `make shift-sim`, top-28 |
| MBIST and TAP | March C- on 36 macros, IDCODE through the TAP, on the final netlist | IDCODE 0x1C9A7001, BYPASS, MBIST done with no fail flag; a stuck bit flags its macro alone | `make mbist-tap-sim`, top-28 |
| four-state reset | no control output unknown after reset | none unknown on RTL and on the routed netlists | `make four-state`, top-28 |
| equivalence | final netlists equal to the RTL | both proved, with scan held off | `make equiv-lane equiv-top`, lane-14, top-28 |
| coverage | 90% of lines and branches | lane 99.6% and 99.6%; top 99.4% and 97.8% | sign-off |
| mutants | 26 of 30, and 14 of 20 in control logic | lane 28/30 and 17/20; top 26/30 and 18/20 | `make ci` |
| power at the workload | (IR analysis only) | lane 144.3 mW, whole chip 719.0 mW at TT | lane-14, top-28 |
| CI | about 30 minutes | `make ci` took 25 minutes on a fresh clone of commit `305b1ad` | `.ci/run` |
| sign-off | SIGNOFF PASS at every level | lane PASS; top FAIL, 27 checks passed, slack and clocks failed | `runs/signoff-lane-14.rst`, `runs/signoff-top-28.rst` |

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
* The top (run top-28): synthesis, floorplan, the supply grid from its
  resistance budget, 32 chains with lockup latches, the clock trunk with a
  balanced tree for each group of the top's registers, routing with no
  router marker, and GDS merged with the lanes'. Its whole sign-off run passes 27 checks, routing, drc, lvs, ir, crossings, equivalence and electrical among them (`runs/signoff-top-28.rst`).
* The project's scripts on the final netlists of runs top-28 and lane-14:
  scan trace and shift, four-state, MBIST and TAP, equivalence of both
  levels, the placed floorplan checks of both levels and the SLVT share.
* `make handoff`: 29 hand-off views of runs top-28 and lane-14 written from
  the final databases and read back by the tool that takes it, with their
  manifest.

What is open, with its figure (each item also stands in `signoff/pending`):

* Top setup in capture mode: -0.05 ps at SS on one end, from
  `ring_in_data[34]` to the ring node, which in scan mode runs on
  `core_clk` through its mux about 60 ps before the port reference. The
  flow's timer reads +9.4 ps there. Trials top-21, top-25 and top-27
  passed this item.
* Port register skew at FF: 39.6 ps on 3 of 1,252 port registers (limit
  35.45 ps), `u_lane_feed` registers early. The tree is balanced at SS
  alone, and the chain-fed east strip scales less from SS to FF than the
  spine's balance buffers. SS and TT pass, and trials top-25 and top-27
  passed at every corner.
* Skew between lane and top registers in flat timing: up to 55.4 ps at SS
  and 71.9 ps at FF (plan: about 30 ps). The means lie within 7.7 ps, but
  the lanes' own registers spread over about 100 ps, the west lanes are
  17.3 ps earlier than the east ones, and the top's trees add their own
  spread.
* Flat timing: no negative setup slack (+3.7 ps), but hold -16.4 ps at FF
  on the 49 `ring_out_data` outputs in capture and shift, which flat timing
  holds to the mean of lane and top registers. Its summary also fails,
  because the top's constraints name the four lane instances and their 32
  `scan_in` pins, which are hierarchical in flat timing. That fix is a
  change to the constraints, which rebuilds the top.
* Release 1.0: not made, since the top does not give SIGNOFF PASS.
* `COLUMNS` is 2, the size nearest the estimate. Keeping every register for
  the comparison with the RTL took the lane to 90,443 cells, 22% over the
  estimate.

Weaknesses found and left as they are:

* The frequency estimator's fixed-point scaling loses precision at small
  input amplitudes (the cases use an amplitude of 45).
* The surviving mutants are listed in `runs/mutants-01.rst`.
* The frequency and phase estimators repeat about 50 lines of block
  summing.
* Sign-off's extraction reads setup a few ps below the flow's own, so the
  top's routed repair aims at 12 ps of setup; the two figures of run top-28
  are given side by side in `runs/top-28.rst`.
* The top's chain links are checked for hold in the layout flow, but sign-off
  drops their checks outside shift; the shift bench asserts that the chains
  never shift faster than fourteen core periods.
* The lane's abstract leaves open the lane's own M6 wires that run on from
  a side pin (a 0.2 um stretch beside each pin), since as obstructions they
  broke the end-of-line rule of the top's wires on those pins. A top wire of
  another net could still land on one from above; sign-off's GDS trace
  finds no short in run top-28.
* The clock tree is balanced at SS only, so its groups drift apart at FF,
  where the east strip's clock, on more wire than the others, gains less.

## Continuous integration

`.ci/run` installs pytest and NumPy, checks that the tools are present, and
runs `make ci`: the model self-checks, the sign-off command's lock, design,
bench, coverage and mutant checks at both levels, both levels to GDS with
their routed checks and early sign-off, the floorplan and scan checks,
equivalence, and the scan, four-state and MBIST runs on the final
netlists. The steps run four at a time where their prerequisites allow.
`make ci` took 25 minutes (20:04 to 20:29) on a fresh clone of commit
`305b1ad` on this machine, with a hand-off build sharing its cores at the
start, and every step passed.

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
| `make signoff` | both levels to GDS, the sign-off command on the lane and then the top, and the project's scripts, flat timing included |
| `tb/run_bench.sh` | every bench run in Verilator (`--sim` for the simulator) |
| `python3 tests/gen_cases.py` | regenerates `tests/cases/` |
| `make report-lane`, `make check-routed-top` | a level to GDS with its routed timing and checks |
| `make scan-chains shift-sim four-state mbist-tap-sim` | the project's netlist runs on the final netlists |
| `make flat-timing`, `make equiv-lane equiv-top` | flat timing and equivalence |
| `make check-floorplan`, `make check-top-floorplan`, `make slvt` | the project's floorplan and threshold checks |
| `make images` | the layout pictures of both levels |
| `make handoff HANDOFF_RUN=NAME` | the hand-off views of both levels (GDS, LEF, Liberty, netlists, SPEF, SDC) with their manifest, each read back |
