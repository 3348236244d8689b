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

The design is **not signed off**. It is an RTL and placement trial: see
"State" below.

![lane after placement](doc/images/cpr_lane_placed.png)

## Targets and results

RESULTS_TABLE

## State

STATE_TEXT

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, interface, design review, integration notes |
| `rtl/` | SystemVerilog: `lane/` (the partition `cpr_lane`), `top/` (`cpr_top`), `common/` (wrappers) |
| `model/` | bit-true Python model of the lane and the stimulus channel |
| `tests/` | the case generator, its self-checks and the generated cases |
| `tb/` | the self-checking top-level bench and the simulation models of the macros and cells |
| `constraints/` | SDC of each level, every mode in one file selected by `SIGNOFF_MODE` |
| `flow/` | floorplan, power grid, placement and scan scripts of each level (OpenROAD commands) |
| `scripts/` | the project's own checks (floorplan and scan targets, SLVT share) |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools, with their versions |
| `signoff/` | sign-off configurations and the specification's locked limits |
| `runs/` | the table of runs and a record of each run that decided something |

## Tools

The project needs the machine's `signoff` command, which is its sign-off,
and the synthesis, layout, simulation and equivalence tools named in
`tools/README.rst`, with OpenROAD-flow-scripts, OpenROAD, Yosys, Verilator,
KLayout and Python 3 with NumPy and pytest.

## Commands

| command | what it does |
|---|---|
| `make ci` | the test command: model self-checks, sign-off of lock, design and bench at both levels, both levels through placement, early sign-off of each placed level, the floorplan check |
| `tb/run_bench.sh` | every bench run in Verilator (`--sim` for the simulator) |
| `python3 tests/gen_cases.py` | regenerates `tests/cases/` |
| `make place-lane`, `make top` | the lane and the top through placement |
| `make check-floorplan`, `make slvt` | the project's floorplan and threshold checks |
