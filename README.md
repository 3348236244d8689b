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

The design is **not signed off**. The lane partition gives SIGNOFF PASS;
the top is routed to GDS and its sign-off run still has open items (see
"State").

![routed top (run top-09)](doc/images/cpr_top.png)

The routed top (run top-09): the four lanes about the spine, the deskew
macros in two columns in the spine, and the last FEC stage in the east
strip. The routed lane alone is in `doc/images/cpr_lane.png`.

## Targets and results

Figures are from commit `81e4b89` and the runs it names (`runs/`): the lane
from run lane-13 and its whole sign-off run (`runs/signoff-lane-13.rst`),
the top from run top-09 and its whole sign-off run
(`runs/signoff-top-09.rst`). Paths into the frame and deskew macros rest on
their typical-only views, so they are estimates, and so are power and IR
drop.

| target | specification | measured | run |
|---|---|---|---|
| core clock, lane | 0.709 ns, every mode at SS and FF with OCV | sign-off PASS: setup +5.3 ps (SS), hold +4.5 ps (FF) | lane-13 |
| core clock, top | 0.709 ns, every mode at SS and FF with OCV | sign-off: setup +0.7 ps, hold +8.3 ps, every mode; the static timer on the flow's parasitics reads -0.6 ps (func) and -3.6 ps (capture) at SS | top-09 |
| flat timing across both levels | no negative slack | setup -21.2 ps at SS on lane 1 and 3 inputs, hold -0.6 ps at FF (5 ends) | `make flat-timing`, top-09 |
| skew, lane register to top register | about 30 ps | up to 55.6 ps at SS, means 386.3 and 370.5 ps | `make flat-timing` |
| static IR drop | 0.8% lane, 1.6% top at the workload's power | lane 0.68% (VDD), 0.56% (VSS); top 38.1% and 68.8% | lane-13, top-09 |
| SLVT share | at most 35% of cells | lane 3.3%, top 18.7%, 4.5% of all | lane-13, top-09 |
| lane cells | about 74,000 (estimate) | 90,443 at synthesis, 99,215 placed and routed, at 2 columns | lane-13 |
| top's own cells | about 28,000 (estimate) | 10,678 at synthesis, 32,730 routed (clock tree, repair and hold buffers) | top-09 |
| lane outline | about 3:2 at 58% | 220.752 x 136 um, 66.7% of the core in cells and macros | lane-13 |
| die | 2x2 lanes about the spine | 541.504 x 300 um, 79.3% of the core in cells and macros | top-09 |
| SRAMs placed | 36 | 24 in the lanes, 12 in the spine | lane-13, top-09 |
| throughput in lock | 64 symbols a cycle (16 a lane) | 64 at the top, 16 a lane | bench `+test=workload` |
| scan | 32 chains, longest within 2% of shortest | 2,330 to 2,332 flops (ratio 1.0009), 64 lockup latches at the lane crossings | `make scan-chains`, top-09 |
| shift simulation | every chain on the final netlist | 32 chains, 2,077 bits shifted, none wrong | `make shift-sim`, top-09 |
| MBIST and TAP | March C- on 36 macros, IDCODE through the TAP, on the final netlist | IDCODE 0x1C9A7001, BYPASS, MBIST done with no fail flag; a stuck bit flags its macro alone | `make mbist-tap-sim`, top-09 |
| four-state reset | no control output unknown after reset | none unknown on RTL and on the routed netlists | `make four-state`, top-09 |
| equivalence | final netlists equal to the RTL | lane 34 s and top 4 s, both proved | `make equiv-lane equiv-top` |
| coverage | 90% of lines and branches | lane 99.6% and 99.6%; top 99.4% and 97.8% | sign-off |
| mutants | 26 of 30, and 14 of 20 in control logic | lane 28/30 and 17/20; top 26/30 and 18/20 | `make ci` |
| power at the workload | (IR analysis only) | lane 146.7 mW, whole chip 729.2 mW at TT | lane-13, top-09 |
| sign-off | SIGNOFF PASS at every level | lane PASS; top FAIL, 21 checks passed (crossings, drc, electrical failed; equiv, rtl, ir and clocks open) | `runs/signoff-lane-13.rst`, `runs/signoff-top-09.rst` |

## State

Latest closure work (commits after `44de9d2`): the lane was rebuilt as run
lane-14 and its whole sign-off run passes every check (IR 0.632% and
0.558% against 0.8%, setup +4.6 ps, hold +4.7 ps; `runs/signoff-lane-14.rst`).
The top's supply grid was redesigned from a resistance budget (specification,
section Power, Top grid; trials in `runs/try-top-grid.rst`), and the whole
sign-off run of run top-10 passes `ir` at the top for the first time, with
`crossings`, `equiv` and `rtl` (`runs/signoff-top-10.rst`). Run top-10 still
failed `clocks` (port register skew 64 ps), `slack` (hold -11.5 ps at FF in
shift and capture), `electrical` (one port without buffer), `drc` (V6 spacing)
and `lvs` (one short); run top-11 (commit `1a8ab66`) addresses the first four
and passes the flow's own timing in every mode at SS and FF, but its whole
sign-off run was not finished in this session. Every open item stands in
`signoff/pending`. The test-mode note (`doc/test_mode.rst`) and `make
handoff` are new. The rest of this section describes the state before this
work where it is not superseded by the above.

The RTL is frozen at commit `81e4b89`. From there on an RTL change needs a
reason from a report, a review or a failing test, written in its commit.

What is closed:

* The specification, interface description, design review table and
  integration notes in `doc/`, the full RTL, the bit-true model and its
  cases, and the bench, with coverage and mutants at both levels.
* The lane: synthesis, floorplan, 8 scan chains of 2,209 or 2,210 flops,
  clock tree, routing, GDS and its LEF and Liberty views at SS, TT and FF,
  each from a session of its own. Its whole sign-off run passes every check
  (`runs/signoff-lane-13.rst`), and its figures are recorded in
  `runs/signoff.csv`.
* The top: synthesis, floorplan, 32 chains with lockup latches, the clock
  trunk and balanced trees, routing with no router marker, GDS merged with
  the lanes', and the project's own scripts on its final netlist: scan
  trace and shift, four-state, MBIST and TAP, and equivalence.

What is open, with its figure (each item also stands in `signoff/pending`):

* Five `lane_data` inputs of lanes 1 and 3, which cross a west lane to
  `u_lane_feed`: sign-off passes them by 0.7 ps, the static timer on the
  flow's parasitics reads them 0.6 and 3.6 ps short at SS, and flat timing
  21.2 ps short, because there the mean clock arrival of the port budgets
  includes the lanes' registers.
* 2,744 DRC markers of rule M4.W.3 (an upright M4 wire at an even multiple
  of the minimum width) in the top's routing.
* Skew between lane and top registers up to 55.6 ps (plan: about 30 ps),
  and a port-register skew of 55 ps at the last FEC stage in the east strip
  (limit 35.45 ps).
* The top's grid does not carry the lanes' current: 38.1% and 68.8% of
  static drop (run top-09). The M7, M8 and M9 meshes between the bumps and the
  lanes' M6 pins need to be redesigned.
* The sign-off command compares the lanes' scan inputs, which the stitcher
  drives from lockup latches, with the RTL's constant 0, since `[[inserted]]`
  takes only the top's own ports; this is a row with the reason 'tool:', and
  the project's equivalence check proves the top with scan held off.
* The stitcher put one synchronizer first stage last in its segment, so it
  also drives a lockup latch, which the crossing check refuses; a chain must
  pass from a first stage straight to its second stage.
* `ring_clk` reaches the ring node's clock mux with no port buffer.
* One routed M6 wire of the top reaches more than 1 um over a lane outside
  its bands.
* `COLUMNS` is 2, the size nearest the estimate. Keeping every register for
  the comparison with the RTL took the lane to 90,443 cells, 22% over the
  estimate.

Weaknesses found and left as they are:

* The frequency estimator's fixed-point scaling loses precision at small
  input amplitudes (the cases use an amplitude of 45).
* The surviving mutants are listed in `runs/mutants-01.rst`.
* The frequency and phase estimators repeat about 50 lines of block
  summing.
* The routed repair (`eco.tcl`) reads port timing differently from the
  static timer and sign-off, because the port budgets' reference register
  comes out differently; it keeps the routed database when it ends worse.
* The top's chain links are checked for hold in the layout flow, but sign-off
  drops their checks outside shift; the shift bench asserts that the chains
  never shift faster than fourteen core periods.
* The lane's routed layout keeps one router marker, a via 11 nm below the
  die at its clock pin; sign-off's routing check passes.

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
