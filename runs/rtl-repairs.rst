Repairs to the RTL and constraints, runs lane-15 to lane-16 and top-35 to top-39
===============================================================================

Four defects were found by simulating ``cpr_top`` and ``cpr_lane`` against
the requirements, IEEE 1149.1 and the documents, and repaired in the RTL and
constraints (design review R61 to R64). The repairs are laid out as a new
run of the flow at both levels, not as an ECO on release 1.0's databases,
because the lane's acquisition control and the top's deskew and TAP all
change. Release 1.0 is built from commit ``a6e286c``; the release 1.1
clock-tree ECO's scripts stay in ``eco/`` and ``tools/eco*`` and run at
commit ``cb817f4``.

Defects and repairs
-------------------

First released frame. From a core reset, with clean QPSK at amplitude 45,
noise sigma 1, (k, m) = (0, 0), 100 phase units a symbol of frequency offset
and the first header at word 90 to 130, the lane locked on the first header
and released that frame with 1,102 to 4,016 of its 4,096 symbols wrong
(bit-true model, seeds 1000 to 1005 at 8 and 2 columns). The frequency loop
was still closing, and theta moved to another branch inside the frame. The
lane now releases only frames whose header starts at word 800 or later,
derived in the specification (Release) from the loop gain, the block lengths
and the range. A model sweep over 30 frequency offsets, the 16 hypotheses
and 4 seeds at noise sigma 1 and 2.5 put the last wrong word at 767 wherever
the loop settles. Within about 20 to 30 units a symbol of the edge of the
range (plus or minus 8,192) the loop does not settle at all, which no release
rule mends; the integration notes state it as a limit of use.

Realign. With lane 0 90 to 100 cycles ahead, a ring write of TOP_CONTROL 10
to 105 cycles after lane 0's header word set lane 0's skew error and lost a
frame at 998 of 1,032 request phases (RTL simulation of the top), because
the restart emptied every FIFO. A restart now keeps each lane's newest marker
that its FIFO still holds. A review of that repair found one more phase: a
restart in the cycle after the last lane's marker held the read back one
cycle, and a lane 126 cycles ahead at its write port overflowed (TOP_STATUS
0x07 and a lost frame, 1 of 261 phases in a unit bench of four deskews). The
alignment now stays or rises through a restart in which every lane keeps a
marker from an earlier cycle. The unit bench then gave no error at any of
the 261 phases with 50, 100, 125 and 126 cycles of skew.

TDO. ``jtag_tdo`` changed just after the rising edge of TCK and was driven 0
outside the shift states. It now leaves a flop on the falling edge, beside a
new output ``jtag_tdo_enable`` for the pad's driver, and the constraints time
both from that edge against the 9 ns budget.

Update edge. MBIST_CTRL and the instruction were taken at the rising edge
that leaves Update-DR and Update-IR, so with TCK stopped low for 5 us in
Update-DR no run started (MBIST_STATUS 0x2000000000, busy). Both now latch
on the falling edge, and the same sequence reads 0x1000000000 (done).

Each defect has a bench test that fails on commit ``cb817f4``'s RTL and
passes on the repaired RTL (Verilator):

.. list-table::
   :header-rows: 1

   * - test
     - before
     - after
   * - ``first_frame`` (three core resets, every symbol at ``fec_data``
       against the point sent)
     - 15,169 wrong symbols of 16,384 in the first aligned frame
     - none wrong; first aligned frames from sent frames 3, 3 and 8
   * - ``realign`` (16 request phases over a frame)
     - 6 phases set skew bit 0 and lost a frame
     - no skew bit, no frame lost, 316,736 symbols paired right
   * - ``tap_tdo``
     - TDO changed 0.0 ns after rising edges, 16 of 48 cycles wrong
     - no change near a rising edge, IDCODE 0x1C9A7001
   * - ``tap_update``
     - MBIST_STATUS 0x2000000000
     - MBIST_STATUS 0x1000000000

Layout
------

Run lane-15 took the repaired lane through the release 1.0 flow. The
outline rule rounded the synthesized 90,995 cells (90,443 in lane-14) up to
a width of 221.184 um, 0.432 um more than release 1.0's. The lane routed
with setup +2.2 ps and hold +0.3 ps on the flow's own parasitics, and
sign-off's slack check (slack and electrical only) read +2.52 ps and +0.58
ps.

Run top-35, on lane-15's views, stopped at the routed repair: detailed
routing ended with 1,932 markers, all between x = 240 and 245 um, at the
pins of the west deskew column (M4 end-of-line spacing and shorts at the
``wdata_in`` pins of ``u_deskew0`` and ``u_deskew2``), and the repair's
extraction refused the layout with 394 faults (RCX-0577). Trials in folders
of their own, four threads each:

.. list-table::
   :header-rows: 1

   * - trial
     - RTL
     - lane width
     - change
     - router markers
   * - tA
     - release 1.0
     - 220.752
     - none (release 1.0 rebuilt on this machine)
     - 0; capture setup +11.3 ps, hold +10.5 ps, as run top-34
   * - tB
     - repaired, with the realign fix
     - 221.184
     - none
     - 2,373 after the third pass, stopped
   * - tC
     - as tB
     - 221.184
     - rows kept 2 um from the macros
     - 3,040 after the third pass, stopped
   * - tD
     - as tB
     - 220.752
     - lane of release 1.0
     - 0; setup +22.2 ps, hold +10.1 ps on the flow's parasitics
   * - tE
     - as tB
     - 221.184
     - west column placed 0.432 um west
     - 0 after 15 passes

The wider lane moved the west column by 0.486 um against the die's routing
and supply grids, while the east column moved by 0.432 um and routed clean.
The column's pins route only at some positions on those grids. The lane's
outline, which the top's die goal freezes with the RTL ("with the lanes' 1%
for later synthesis"), is therefore held at 220.752 um while synthesis stays
within 1% of the utilization (0.581 of 0.58 here), and the outline step
fails beyond that (seen with a frozen width of 217 um).

The first run with the frozen width (lane-16) sized the lane at 221.184 um
again, because the outline step runs from the project's make, which does
not read the lane's floorplan settings; the step now reads them beside
itself. Run lane-16 then gave the lane 220.752 um at 0.581 of the outline
at synthesis, and it routed with setup +3.8 ps and hold +4.2 ps on the
flow's own parasitics, with no router marker.

Run top-36, on lane-16's views, routed with no router marker, and the
routed repair left setup +10.9 ps at SS and hold +6.1 ps at FF on the flow's
parasitics. Sign-off (slack and electrical only) read setup +21.6 ps and
hold +3.4 ps, and failed its port buffer check on ``lane_valid[3]``::

   FAIL  electrical   30 of 31 items passed, 497 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: lane_valid[3]
   PASS  slack        120 of 120 items passed, 499 s

Port buffering leaves ``lane_valid[1]`` and ``lane_valid[3]`` (and
``scan_mode``) on gates, in release 1.0 too, where repair buffers happened
to cover both valids. A step after global placement now buffers every input
port that still meets a gate and keeps the buffer from the later repairs
(three ports). Run top-37 carries it.

Run top-37 buffered ``lane_valid[1]``, ``lane_valid[3]`` and ``scan_mode``
after global placement, routed with no router marker, and left setup +6.9
ps (capture at SS) and hold +10.2 ps (shift at FF) on the flow's
parasitics. On its final netlists and lane-16's, the project's scripts
gave:

.. list-table::
   :header-rows: 1

   * - script
     - result
   * - ``make equiv-lane equiv-top``
     - both proved equivalent to the RTL, scan held off
   * - ``make scan-chains``
     - 74,699 scan flops on 32 chains of 2,333 to 2,335 (ratio 1.0009), 70
       lockup latches
   * - ``make shift-sim``
     - 2,399 cycles at 10 ns, 2,069 bits checked, none wrong or unknown
   * - ``make four-state``
     - pass on the RTL and the netlists
   * - ``make mbist-tap-sim``
     - pass, and the faulty macro flags its bit alone
   * - ``make flat-timing``
     - every mode passes at SS and FF (setup +7.0 ps at SS, hold +4.3 ps
       at FF); the clock levels miss as in release 1.0, worst pair 56.2 ps
       at SS and 32.9 ps at FF

::

   SS      core_clk  4.9                        56.2             no
   FF      core_clk  7.3                        32.9             no

Port register skew of the exit latches, runs top-38 and top-39
--------------------------------------------------------------

Sign-off of run top-37 passed every timing item but one: at SS, 16 of the
1,252 registers on ``core_clk`` port paths lay more than 35.45 ps (5% of
the period) from their mean, the worst the exit lockup latch
``scan_lockup_14_out`` at 39.5 ps. All 32 exit latches read 497.0 to 501.8
ps against a mean of 462.3 ps, while the flops of the south group, on the
same leaves, read 465 to 478 ps. The latches open on the falling edge, and
sign-off takes their arrival from that edge. Their clock ran through the
south group's 19 balance buffers (SLVT ``BUFx2``), which at their light
load delay the falling edge 14.8 ps and the rising edge 13.5 ps a stage at
SS, about 25 ps over the chain and 9 ps more in the tree.

Run top-38 made each balance step a pair of ``INVx2`` inverters, which
delays both edges alike. The exit latches came within the bound, but the
chains' early and late arrivals spread twice as far as with buffers (the
south tap read 285.0 to 372.4 ps against 305.2 to 352.1 ps), and the
routed top missed hold by 37.0 ps at the ring inputs in ``shift`` and
``capture`` at SS, where the ring registers take ``core_clk`` from the south
tap, and setup by 5.8 ps on lane inputs. The change was dropped.

Run top-39 keeps the buffers and gives the 32 exit latches a tap of their
own beside the port (``clock_top_exit``), which the balance step times from
the falling edge less half the period. The group took its own chain and
came within the window with the others, and the routed top passed every
mode on the flow's parasitics (setup +8.4 ps in ``capture`` at SS, hold
+10.4 ps in ``shift`` at FF). Sign-off's clocks check (``--only
clocks,slack,electrical``) passed all 50 items: the worst port register
lies 23.0 ps from the mean at SS, 15.5 ps at TT and 28.1 ps at FF, with
setup +10.7 ps and hold +4.4 ps. On its final netlists and lane-16's, the
project's scripts gave the following. Flat timing read the top's
parasitics from that sign-off run's extraction.

.. list-table::
   :header-rows: 1

   * - script
     - result
   * - ``make equiv-top``
     - proved equivalent to the RTL, scan held off
   * - ``make scan-chains``
     - 32 chains traced, no failure
   * - ``make shift-sim``
     - 2,069 bits checked on 32 chains, none wrong or unknown
   * - ``make four-state``
     - pass on the RTL and the netlists
   * - ``make mbist-tap-sim``
     - pass, and the faulty macro flags its bit alone
   * - ``make flat-timing``
     - every mode passes at SS and FF (setup +1.9 ps in ``capture`` at SS,
       hold +5.3 ps in ``capture`` and ``shift`` at FF); the clock levels
       miss, worst pair 52.3 ps at SS and 56.0 ps at FF
   * - ``make handoff HANDOFF_RUN=top-39``
     - 29 views written and read back

::

   SS      core_clk  8.2                        52.3             no
   FF      core_clk  10.0                       56.0             no

With the bench checks of ``runs/mutants-02.rst`` in (commit ``72b93df``),
the whole sign-off runs gave SIGNOFF PASS at both levels: the lane of run
lane-16 with 28 checks (setup +4.2 ps, hold +4.0 ps) and the top of run
top-39 with 29 checks (setup +10.7 ps in ``capture`` at SS, hold +4.4 ps at
FF, static drop 1.533% and 1.537%, 720.2 mW at TT). Excerpts are in
``runs/signoff-lane-16.rst`` and ``runs/signoff-top-39.rst``, and the
figures in ``runs/signoff.csv``.
