Frequency loop ECO on release 1.2, runs lane-16-loop and top-39-loop
=====================================================================

Defect
------

At a frequency offset near the edge of the estimator's range the fourth
power turns by about 180 degrees a symbol, so the block angle f_raw falls on
either side of the edge from block to block, about +8,190 units in one block
and -8,190 in the next. The loop filter took its step as the plain
difference ``(f_raw - f) >>> 2``, which is then about 4,090 units (22.5
degrees a symbol) in one block, and the derotation stays wrong for many
blocks while f creeps back. A locked lane released frames with wrong
symbols (design review R66):

* bit-true model, 3,584 words at -8,180 and +8,170 units a symbol plus m x
  16384 for m = 0 to 3, noise sigma 2.5, 8 columns (``test_edge_of_range``):
  6 of the 8 runs released frames with 3 to 3,373 of 4,096 symbols wrong;
* bench ``+test=freq_edge`` on the release's RTL, with the default seed:
  9,050 of 65,536 symbols wrong in the four aligned frames of the first
  trial (-8,180), 6,629 of 33,408 in the second (+8,170), which also aligned
  only 3 frames by its deadline; 40 of 40 seeds failed.

Repair
------

The loop takes its step on the wrapped 14-bit difference,
``f(b) = f(b-1) + (sext14((f_raw - f(b-1)) mod 16384) >>> 2)``, so f follows
the offset across the edge and may pass plus or minus 8,192; the fold
hypothesis m takes up the whole turns. The step register holds the 12 bits
that the shifted 14-bit error has. W stays 800, since the residual falls as
before from any offset in the range. The specification, the bit-true model,
the integration notes (without their offset limit of plus or minus 8,160)
and the design review follow the repair; the RTL change is
``eco/loop/rtl.patch`` and its bench test ``eco/loop/bench.patch``, applied
by make to a copy of the release's ``rtl/`` and ``tb/``. With the repair the
model test passes all 8 runs, and the bench test passes with the default
seed (0 wrong symbols in four aligned frames of every lane in both trials)
and in 40 of 40 seeds. The cases in ``tests/cases`` do not change.

ECO on the routed lane
----------------------

The repair changes only the loop step's register and the logic in front of
it, so it goes into the routed lane of release 1.2 (run lane-16, built by
commit ``72b93df``) as an ECO rather than a new layout, which keeps every
other cell and wire of both levels. ``tools/loop_eco_lane.tcl`` on the
lane's ``5_route.odb``:

* removes the flops of step bits 12 and 13; bits 0 to 11 take the same
  next state as before, since the low 14 bits of the difference do not depend
  on its top bits;
* removes the 9 cells that only those flops read (their hold multiplexers
  and the logic of the difference's bits 14 and 15): ``_134121_``,
  ``_135336_``, ``_162281_``, ``_178862_``, ``_178892_`` to ``_178896_``;
* moves the removed flops' loads to bit 11's output, and their scan-out
  loads to their scan inputs, which closes the two chains over them;
* destroys the wires of the 16 nets whose pins changed and routes them
  again, fills the freed sites and joins the supplies.

Sign-off's frozen check counts 11 cells removed, none added, moved or
resized, and 28 nets rerouted, with ports, pins, pin order and outline
unchanged. The router left no marker. The lane's routed timing on the
flow's parasitics equals run lane-16's in every mode: setup +3.8 ps at SS,
hold +4.2 ps at FF. Its abstract LEF is the same file. Its Liberty views
differ in the order of their table templates and in table values by
hundredths of a picosecond (0.03 ps at most at SS).

The top keeps run top-39's routed database. Its final DEF and netlist equal
the release's byte for byte, and its GDS merges the repaired lane's. Timed
with the repaired lane's views on the flow's parasitics it has setup +8.4 ps
at SS and hold +10.4 ps at FF, as run top-39.

Equivalence
-----------

Sign-off compares the ECO's lane netlist with a synthesis of the patched
RTL (``equiv``) and with the patched RTL itself (``rtl``), and both pass.
The project's own check (``make loop-equiv``) proves the lane's netlist
equal to the patched RTL in 57 s with the stages of a synthesis of that RTL;
with the stages of the release's synthesis it found no answer in 300 s. The
top's netlist proves equal to its RTL in 4 s.

Sign-off and scripts
--------------------

Both levels were signed off in whole runs with ``--record``
(``runs/signoff-lane-16-loop.rst``, ``runs/signoff-top-39-loop.rst``):

* lane, run lane-16-loop, on commit ``e898785``: SIGNOFF PASS, 29 checks;
  setup +4.6 ps (SS), hold +4.0 ps (FF), drop 0.592% (VDD) and 0.475% (VSS),
  144.3 mW, coverage 99.6% of lines and branches, mutants 29 of 30 and 17
  of 20 in control logic;
* top, run top-39-loop, on commit ``b3a31bd``: SIGNOFF PASS, 29 checks; setup
  +10.7 ps, hold +4.4 ps, drop 1.533% (VDD) and 1.537% (VSS), 720.2 mW,
  port register skew 24.1 ps (SS), 15.5 ps (TT) and 28.1 ps (FF), coverage
  99.5% of lines and 97.8% of branches, mutants 30 of 30 and 16 of 20, all
  as in run top-39.

A first whole run of the top, started before the lane's run had ended,
failed ``power`` and ``ir`` (no report of the lane's run to take the lanes'
power from) and ``gatesim``. The latter was the bench: with ``freq_edge``
ahead of ``realign`` in one run, the realign test drew other lags, and from
seed 3 a realign restarted the deskew about 2 cycles after the last lane
wrote its marker, before the read took the markers. The specification keeps
every marker there, so the alignment went on without a gap, which the
realign check did not allow. Commit ``b3a31bd`` amends the check to the
specification, and the second run passes.

Mutant 106 of the lane's draw moved with the changed text of
``freq_estimator.sv`` from ``frame_release.sv:55`` (caught in release 1.2)
to the new step register: ``angle_valid`` stuck at 1 as the condition of
``filter_step <= 12'(loop_error >>> 2)``. It survives every bench run, and
reading the pipeline shows no run that can catch it. The step register then
loads in every cycle, but it is used only on the first valid word after the
block's last word; until then ``filtered`` keeps its value and the angle
pipeline sees the completed block sum, which the accumulator keeps through
idle cycles, so the register holds the same value as with the enable. This
reading is not a proof, and sign-off's own proof did not settle in its
minute. So the lane's control score is 17 of 20, one below release 1.2's 18
of 20; the other survivors (17, 90, 95) are release 1.2's.

The project's scripts on the repaired netlists: ``make loop-scan`` traced 32
chains of 2,332 to 2,335 flops (ratio 1.0013, 74,691 scan flops, 70 lockup
latches) and shifted 2,077 bits with none wrong; ``make loop-netsim`` passed
the four-state runs on the patched RTL and the netlists and the MBIST and
TAP runs, with the faulty macro flagged alone; ``make loop-equiv`` proved
both levels; ``make loop-flat`` found no negative slack (setup +3.2 ps at
SS, hold +17.0 ps at SS and +5.6 ps at FF) and the lane-to-top register
skew of release 1.2 (52.3 ps at SS, 56.0 ps at FF, open); ``make
loop-handoff HANDOFF_RUN=top-39-loop`` wrote and read back 29 views.

A pre-run of ``.ci/run`` on a fresh clone of commit ``b3a31bd``, with an
empty HOME, passed every step in 67 minutes beside the top's sign-off run.
It built both levels again, and its ECO removed the same 11 cells and gave
the same routed figures.

``signoff run signoff/cpr_lane_loop.toml --release -j 6`` on commit
``eff3079`` (the build inputs of ``b3a31bd``) gave SIGNOFF PASS on the
repaired lane, 30 checks, with all 17 recorded figures within their bounds
of ``runs/signoff.csv``, in 78 minutes. The repaired top has had no release
run.
