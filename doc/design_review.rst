Design review
=============

The plan was reviewed against the requirements before design work began, by
readings that worked concrete cases through it: ordinary operation, limits
and mode changes, and budgets. A second reading of the plan and the
requirements added R12 to R16. The changes to the top's supply grid, the
lane's supply vias and pins, the top's clock structure and the chain order
that closed the top's first full pass were reviewed in the same way, by a
reading given only the requirements and the changes, which added R17 to R24.
The feed of the strips' clock taps and the balance by the lanes' leaves,
which followed run top-11, added R25 to R27, and the balance judged at both
corners, which followed run top-28, added R28 to R32. The lane's designed
tree and the skew budget of release 1.1, reviewed with the clock survey of
release 1.0, added R33 to R39, and the lane tree designed to its leaves (the
third tree design) added R40 to R44. The balance by threshold voltage on the
routed databases added R45 to R50, and the top's balance into the window
round the lanes, with balance cells on the routed top (run eco-top-25),
added R51 to R60. Simulating the top and the lane against the requirements,
IEEE 1149.1 and the documents added R61 to R64, whose repairs were laid out
as runs lane-16 and top-39, the port skew of the chains' exit latches in run
top-37 added R65, and runs of the bit-true model at the edge of the
frequency range added R66, whose repair went into release 1.2 as an ECO.
Each row gives the failing case, its severity, the fix, and the test or run
that covers it. Where that test or run does not exist yet, the row says
open, and the README lists it.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A frame at header offset 3 touches 257 words, so a bank of 256 words
       either stalls the release or loses 2o symbols a frame at 7 of the 8
       offsets.
     - high
     - The frame buffer is a ring of 512 words and aligns on the read side
       (see R13), so no frame needs more than the ring.
     - bench ``+test=offsets``: lock at every offset, every released symbol
       compared with the model
   * - R2
     - Adding m x 90 degrees to the accumulator's step 8f is a whole number
       of turns, so a fold into the accumulator leaves 6 of 8 symbols wrong
       for m = 1. With m folded into f, the residual is (k - m o), not k.
     - high
     - m is added to f after the loop filter, at a header word. Symbols of
       the detected frame derotated before the fold are turned by (k + m
       n), the rest by each frame's own k'.
     - bench ``+test=hypotheses``: every (k, m) with nonzero offsets
   * - R3
     - With no probe, TRST is low and TCK stopped, so a TAP and MBIST_CTRL
       that reset synchronously keep their power-up values and can start
       MBIST during traffic. A synchronizer on TRST's release swallows two
       TCK edges and misplaces the first instruction.
     - high
     - TRST clears the TAP state, IR and MBIST_CTRL directly, with no
       synchronizer on its release. The core-domain copies reset with the
       core.
     - bench ``+test=tap``: traffic with TRST low and TCK stopped, IR and
       IDCODE from the first TCK edge
   * - R4
     - An accumulator with no reset stays X in a four-state simulation, and
       with it every control output.
     - high
     - Every register that feeds back is reset, the two loops through their
       load mux.
     - ``make four-state``: no control output unknown after the resets, on
       the RTL and on the routed netlists of both levels
   * - R5
     - 204 um of unbuffered M6 (2.5 kOhm, 37 fF) behind a DFFHQNx1 takes
       about 330 ps with a 570 ps slew, so the FEC path misses by about 40
       ps, and a lane sized for 5 fF drives 41 fF.
     - medium
     - Each crossing is budgeted as driver and wire, the lane's ``out_*``
       carry 50 fF in its constraints (45 fF in the plan, for a lane of 204 um), and every crossing starts at a
       BUFx4 or larger.
     - the top's routed timing with the lane's views at SS and FF, and
       ``make flat-timing`` (see the README for the figures)
   * - R6
     - The deskew holds a word for 128 cycles and reads two cycles after
       the latest marker, so at 129 cycles of skew it pairs frame N with
       frame N + 1.
     - medium
     - The specification states 125 cycles at the lane inputs. Beyond it a
       sticky error drops ``fec_valid`` and starts a new alignment.
     - bench ``+test=skew``: 125 to 129 cycles
   * - R7
     - A derotated -32 turned by 90 or 270 degrees becomes +32 and wraps to
       -32.
     - medium
     - The derotator saturates to -31 to +31.
     - bench ``+test=fullscale`` with an assertion that no output is -32
   * - R8
     - In ``scan_mode`` the ring flops take ``core_clk`` on a tree built for
       ``ring_clk`` and fail hold against core flops by about 80 ps, and in
       ``capture`` the ring logic runs at 0.709 ns.
     - medium
     - A lockup latch wherever a chain changes clock tree, the ring node
       pipelined for the core period, and its ports on ``core_clk`` in
       ``capture``.
     - the top's routed timing in ``shift`` and ``capture`` at SS and FF,
       with the ring tree balanced to the core registers in scan mode,
       ``make flat-timing``, and the routed checks of unconstrained ends in
       CI
   * - R9
     - A lockup latch at the end of a lane's segment opens at the falling
       edge, about 2.1 ns after the lane's 70% output budget allows.
     - medium
     - Both latches of a chain sit in the top, beside the lane's scan pins.
     - the top's routed ``shift`` timing and ``make shift-sim`` through all
       32 chains of the routed netlists
   * - R10
     - Over lane 1 about 600 top wires meet 531 usable band tracks.
     - medium
     - At most 70% of the band tracks, about 200 bits of ``fec_data``
       through the channel, the low-rate outputs of lanes 1 and 3 down the
       east strip, and the top's own adjustment over the bands.
     - the top's routing with no overflow and no router marker, and
       ``make check-top-floorplan`` on the routed top (wires per band)
   * - R11
     - At 2 columns a lane of 3:2 shrinks to 115 um and 599 band tracks,
       which the unchanged crossing demand fills.
     - medium
     - The lane's height stays 136 um for any ``COLUMNS``.
     - the floorplan check of the lane outline
   * - R12
     - A 90-degree cycle slip in lock leaves every later frame turned
       wrongly while valid is high, or costs a new acquisition.
     - high
     - In lock every header is scored against all four k' (two columns and
       their complements), and each frame is released with its own k'.
     - bench ``+test=hypotheses``: the last frame of every round is
       turned by one to three quarter turns in lock, and the lane must
       release it with the matching k'
   * - R13
     - Write-side alignment needs the offset before the frame arrives, so
       the frame whose header resolves the hypothesis is dropped.
     - high
     - The banks form a ring of 512 words read 256 words behind the write.
       Detection happens on a threshold crossing, alignment on the read
       side, and the detected frame is released if its header starts at
       word 800 or later (R61).
     - bench ``+test=offsets`` against the model, which releases the
       detected frame
   * - R14
     - A toggle handshake sees a reset of one side as a new request, and a
       core reset during a ring access hangs the ring node.
     - high
     - A four-phase handshake in which each side sees the other's
       synchronized reset, error responses for interrupted and blocked
       accesses, and a minimum length for each reset.
     - bench ``+test=resets``: each reset alone, in every cycle of an access
   * - R15
     - Markers carry no frame number, so skew of 130 to 255 cycles pairs
       frames silently after one error, and skew of 126 to 130 cycles
       blocks every alignment, although the plan promised a flagged
       realignment.
     - medium
     - Skew of at most 125 cycles at the lane inputs is a condition that
       chip integration must meet, and the aliasing is documented.
     - the specification and the integration notes (no test can detect it)
   * - R16
     - A spine register 404 ps from the east port leaves no room for the
       clock insertion that matches the lanes.
     - medium
     - ``fec_output`` adds a last register stage beside the east edge.
     - the top's routed timing in ``func`` at SS and FF, with the last stage
       in the east strip
   * - R17
     - The register-file columns of the spine draw 83 mA each from a strip
       9 um wide (9.7 mW a macro as sign-off counts it), and every grid
       variant with 0.12 um M5 straps left them at 12.4 mV (VDD) and
       13.7 mV (VSS) against the top's 11.2 mV, 5 mV of it below M7.
     - high
     - M5 straps widened to 0.216 um at 5.4 um (placed trial 1.55% and
       1.58%), bumps fed at eight points along each strap under the
       footprint.
     - sign-off ``ir`` on the routed top
   * - R18
     - Pin segments of 10.8 um centred on the M7 crossings would reach
       2.4 to 3.6 um beyond the lane's outline at its ends.
     - none
     - The segments are cut from each strap's own shape, so the end
       segments are shorter and none leaves the strap.
     - ``check_lane_views.py`` (supply pins on M6) and sign-off
       ``macros`` at the top
   * - R19
     - With the lane's current fed at the top's crossings and the lane's
       own analysis feeding its M6 straps whole, the M6 between crossings
       is counted at neither level: 47.6 uA/um over 10.8 um of 1.32 ohm/um
       is about 0.9 mV.
     - medium
     - Counted by hand against the lane's share: the lane reads 4.42 mV
       (run lane-14), and 4.42 + 0.92 = 5.34 mV stays under its 5.6 mV.
     - sign-off ``ir`` of run lane-14 and this estimate; no check adds the
       two
   * - R20
     - One cut in place of two on each frame-macro supply via doubles V4
       there (5.9 to 11.8 ohm) and could take the lane past its 0.8%.
     - medium
     - The lane's sign-off was run again on the changed lane.
     - sign-off ``ir`` of run lane-14: 0.632% (VDD), 0.558% (VSS)
   * - R21
     - The register files' own M4 pins are 96 nm tall too, so their vias
       could draw M4.W.3 in the top's GDS.
     - low
     - The register files are top-level macros, which sign-off draws as
       their LEF pins, so the landing merges with the pin; run top-09 had
       no marker there.
     - sign-off ``drc`` on the routed top
   * - R22
     - The 1.5625 um strap offset could put strap edges off the 1 nm grid.
     - low
     - The grid generator places straps on the manufacturing grid.
     - sign-off ``drc`` and ``routing`` on the routed top
   * - R23
     - Balance steps of about 20 ps leave a group up to 10 ps off the
       lanes' mean, and with 25 ps trees the worst lane-to-top pair can
       pass the 30 ps target.
     - medium
     - A smaller balance buffer (BUFx2) and a group that a buffer turns
       over keeps the nearer of its two settings.
     - sign-off ``clocks`` (port register skew) and ``make flat-timing``
       (clock levels) on the routed top
   * - R24
     - A chain passes between flops of different tap groups with no
       lockup latch, where the two trees can be up to about 38 ps apart.
     - medium
     - Both ends are on one clock, so the hop is a timed path: shift mode
       is timed for hold at SS and FF and repaired by the flow, which
       leaves scan_en free.
     - sign-off ``slack`` in shift mode and ``make shift-sim`` on the final
       netlist
   * - R25
     - A group that its own tap buffer turned late would make the balance
       step delay both lane leaves, every other group again, and so on up
       to the round limit, adding about 15 ps to every sink each round.
     - high
     - Only a group with no balance buffer of its own can delay the lane
       leaves, and one that its own buffer turned over keeps the nearer of
       its two settings.
     - the balance log of the clock tree stage, and sign-off ``clocks`` on
       the routed top
   * - R26
     - A group mean settled up to 7.5 ps from the lanes' plus 25 ps of tree
       skew can reach 37 ps across port registers, over the 35.45 ps limit.
     - medium
     - None in the step itself. BUFx2 steps keep the group means within
       about 9 ps, and the limit is judged by sign-off in every mode and
       corner.
     - sign-off ``clocks`` (port register skew) on the routed top
   * - R27
     - With the east taps on a chain, the west branch net still runs on to
       the west tap while the east one ends at its leaf, so the two lane
       columns could be up to about 58 ps apart by wire delay, which the
       step, balancing to the four lanes' mean, cannot see.
     - medium
     - The west tap takes a chain of its own, so each branch net ends at
       its lane leaf and one chain buffer.
     - ``make flat-timing`` (clock levels) and sign-off ``clocks`` on the
       routed top
   * - R28
     - Judged on the mean of the SS and FF gaps, one balance buffer moves a
       group by about 13.5 ps against a 10 ps window, so the south group
       could turn late from its own buffer, delay the trunk and every other
       group, turn early again, and repeat up to the round limit.
     - high
     - The rules of R25 hold for the mean gap. A group that its own buffer
       turned over keeps the nearer of its two settings and is settled, and
       the trunk is delayed only where the south group is late without a
       buffer of its own.
     - the balance log of the clock tree stage, and sign-off ``clocks`` on
       the routed top
   * - R29
     - The ring node's mux hangs from the south tap, after the south
       group's balance buffers, so each buffer that the south group takes
       makes the ring about 16.5 ps later at SS in scan mode. At 34 ps over
       the port registers' mean, the ring registers come within 1.5 ps of
       the port skew limit, and the ring step could only add delay.
     - high
     - A late ring moves its mux input one buffer up the south feed at a
       time, an early one takes a buffer of its own, and a step that turned
       the ring over is taken back where it left the ring further off.
     - the ring lines of the balance log, and sign-off ``clocks`` and
       ``slack`` in shift and capture mode
   * - R30
     - East registers at 442 ps of insertion plus the 284 ps output budget
       and 21 ps of uncertainty would exceed the 709 ps period.
     - none
     - No fault. The port budgets count from the mean clock arrival at the
       registers, so a register at the mean sees the whole budget, and the
       insertion delay drops out.
     - sign-off ``slack`` in every mode
   * - R31
     - Averaging the corners cannot remove the difference between them. A
       chain of LVT BUFx2 shrinks to 0.56 of its SS delay at FF, the tree
       builder's wider buffers and wires to about 0.61, so the south group's
       15-buffer chain alone leaves about 15 ps between its SS and FF gaps,
       and the worst port register can stay over 35.45 ps at one corner.
     - medium
     - The balance buffers are SLVT BUFx2, whose light-load delay shrinks
       to 0.62 of its SS value at FF against 0.59 for the LVT cell, near the
       trees' own ratio. What remains is judged by sign-off at each corner.
     - sign-off ``clocks`` (port register skew) at SS, TT and FF
   * - R32
     - A scan hop from a south register at 254 ps to an east register at
       291 ps at FF needs about 72 ps of data delay for hold, more than a
       direct hop of 25 ps.
     - medium
     - The layout flow bounds every chain link by the shift period in its
       own mode, so hold on every hop is repaired, and lockup latches stand
       only at the partition crossings.
     - sign-off ``slack`` in shift mode at FF, and ``make shift-sim`` on
       the final netlist
   * - R33
     - The lane's new tree alone leaves the top's registers and latches over
       63.9 ps at SS, so even with the levels' midpoints aligned the worst
       pair is (21.6 + 63.9) / 2 = 42.8 ps at SS, and 34.6 ps for the top's
       flip-flops alone.
     - high
     - The top takes part in the ECO. Each group's lockup latches hang from
       a latch tap of their own, weighed at the falling edge, and every tap
       is balanced at SS and FF separately from cells that scale
       differently between the corners.
     - open: the flat clock table on the routed ECO builds; runs
       eco-lane-04 and eco-top-06 gave a top span of 37.3 ps at SS and
       47.7 ps at FF, and a worst pair of 41.3 and 40.5 ps
       (``runs/eco-release-1.1.rst``)
   * - R34
     - Lanes 1 and 3 see the clock 5.1 ps (SS) and 4.2 ps (FF) after lanes
       0 and 2, from the trunk's two branches, so with the placed lane trial
       (16.5 ps at SS) the four lanes span 21.6 ps against a share of 18.
     - high
     - The top ECO sizes the trunk's two lane leaves so that the lane pins
       meet within the smallest step at both corners.
     - open: the flat clock table, per lane and for all lanes; the lane
       pins met within 1.5 ps at placement, but lanes 1 and 3 came 10.3 ps
       after lanes 0 and 2 at SS once routed (run eco-top-06)
   * - R35
     - The worst pair equals (S_lanes + S_top) / 2 plus the offset only
       when the offset is taken between the levels' range midpoints. With
       the release 1.0 lane shape, whose latest register stands 12.8 ps above
       its mean, shares at their limits give 30.8 ps.
     - medium
     - The budget takes D between the midpoints of the two ranges, and the
       target itself stays the worst pair that the flat clock table reports.
     - the flat clock table (minimum, maximum, mean and worst pair for each
       level)
   * - R36
     - Three sources move the top early at SS that the offset share does not
       name: the balance's aim 8 ps ahead of the lanes, the lane view's
       insertion taken with an ideal edge at the pin, and a balance on the
       mean of the corners' gaps. Together about 16 ps at SS.
     - medium
     - The ECO balance weighs each corner on its own. The aim stays at 8 ps,
       the amount by which routed top registers came later against the
       lanes than the placed estimate in runs top-28 to top-34, and the
       flat table shows what remains.
     - open: the flat clock table at SS and FF (run eco-top-06: the top's
       mean 9.1 ps before the lanes' at SS, 13.2 ps at FF)
   * - R37
     - The scan-out lockup latches in the top close on the edge that
       launches each lane segment's last flop. With 38 ps more lane
       insertion and about 41 ps more top delay at FF, 5% OCV takes 4 ps from
       a shift hold path that release 1.0 repaired to a 3 ps margin.
     - medium
     - The top's timing repair runs after the balance on the built tree, at
       both corners, and its routed repair aims at 10 ps of hold.
     - ``make shift-sim`` passes on the ECO netlists; flat timing in
       ``shift`` misses hold by 0.3 ps at FF on one FEC output (open,
       ``flat_hold_eco`` in ``signoff/pending``)
   * - R38
     - Every path across the level boundary gains about 65 ps of lane
       insertion and as much top delay, all of it unshared, so 5% OCV takes
       about 6.4 ps of setup at SS and 4 ps of hold at FF from it.
     - medium
     - The port budgets count from the tree's mean arrival, which the
       constraints take again after the tree, and both levels repair against
       the built trees. Flat timing judges the crossing paths.
     - flat timing on the ECO builds: setup holds in every mode; hold
       misses by 1.0 ps at FF on output ``fec_data[463]`` (open), and the
       lane's input ports miss setup by 0.36 ps at SS (run eco-lane-04)
   * - R39
     - The H-tree's nodes stand at fixed points in areas of 58% or more
       utilization, where held start cells can cover them.
     - medium
     - The tree's cells are placed, not fixed: legalization moves each to
       the nearest free site around the held start cells, and only the start
       cells are held.
     - sign-off ``placement`` passes on both ECO runs; ``frozen`` placement
       fails (25,586 start cells moved in run eco-lane-04 by setup repair,
       3,398 in trial eco-lane-06 without its cell moves)
   * - R40
     - With cells 1.8 times slower at SS than at FF and wire equally fast at
       both, a spread that grows from SS (25.7 ps) to FF (27.7 ps) is wire:
       the late east sinks carry about 30 ps more wire delay. A tap sized to
       meet at SS is then 13 ps late at FF, and sizing alone leaves at least
       8.6 ps at each corner.
     - high
     - Nodes above the taps stand at their children's centre, so that
       their wires are of about one length, and the trunk is sized level by
       level at both corners. Wider trunk and tap nets (run eco-lane-12)
       made the spread worse, 28.6 / 32.1 ps, and were taken out.
     - open: routed lane spread 20.8 ps at SS and 26.8 ps at FF (run
       eco-lane-11, sign-off parasitics) against 18 ps
   * - R41
     - Paths from the ports part from the reference register right after
       the root, so 5% OCV takes about 0.1 of the insertion from their
       window: at 235 ps against release 1.0's 204 ps, about 3 ps at SS and
       2 ps at FF more.
     - high
     - Designed leaves took about 18 ps off the insertion of the quartered
       H-tree (253 ps). The port registers stand within 6 ps of the mean at
       both corners in the west and within 9 ps (SS) and 15 ps (FF) in the
       east.
     - open: lane sign-off setup +0.78 ps and hold +4.78 ps (run
       eco-lane-11) against release 1.0's +4.58 and +4.67 ps
   * - R42
     - The top balances its groups to the lane views' mean insertion at
       each corner. A lane path with 36 ps of wire meets a top path of other
       make-up at one corner only, and each ps of wire difference leaves
       0.44 ps at the other.
     - medium
     - The top's feeds are chosen for both corners (R36), and each of its
       taps is balanced at both corners against the lane views.
     - flat clock levels of the ECO builds, in ``runs/eco-release-1.1.rst``
   * - R43
     - The equal-count splits know nothing of the data flow: the phase
       accumulator's registers came under two taps of different quarters
       (run eco-lane-11), so its one-cycle loop paid 5% OCV on about 190 ps
       of each clock path.
     - medium
     - The registers of each one-cycle loop (phase accumulator, block-phase
       unwrap) count as one clock pin in the splits and share one leaf
       buffer. The port registers and the macros' registers are not grouped.
     - run eco-lane-14 log: 13 and 16 clock pins on one leaf each
   * - R44
     - The chains keep release 1.0's order, which ignores the new taps, so
       a scan hop from the earliest sink to the latest needs about 51 ps of
       data delay at FF.
     - low
     - The flow's constraints leave the scan enable free, so the ECO's
       hold repairs take the shift paths with the functional ones.
     - lane sign-off shift hold at FF passes (run eco-lane-11); shift
       simulation through all 32 chains on the ECO netlists
   * - R45
     - The routed balance changes the threshold voltage of clock cells, and
       in runs eco-top-17 and 18 the top's static drop on VSS read 1.79% and
       1.68% at the west feed's first buffer, over the top's 1.6%. Holding
       the buffers of 12 and more off SLVT took off only 0.11 points, so the
       cell's place and load set the drop.
     - high
     - None in the ECO's scripts yet: the feed buffer would have to be split
       or moved. Run eco-top-20, whose feeds stand elsewhere, was not judged
       for IR (the lane's report was being rewritten).
     - sign-off ``ir`` of run eco-top-22 (README)
   * - R46
     - A step at one corner alone takes the port budgets' reference
       register when it reads the constraints. Read before extraction, the
       reference is another register than sign-off's, 7 ps apart (trial
       top-20), so a hold repaired to a 6 ps margin can read -1 ps in
       sign-off.
     - medium
     - The corner hold steps read the constraints again on their extracted
       wires, and were then dropped (R48). The lane's threshold step reads
       them once, before extraction, and sign-off judges its result: setup
       +5.23 ps and hold +5.19 ps (run eco-lane-21).
     - sign-off ``slack`` of run eco-lane-21
   * - R47
     - The layout tool's own extraction leaves out the cuts' resistances
       and read the trunk's branch to lanes 0 and 2 7 ps early against
       sign-off's OpenRCX. The routed repairs after the balance use it, so
       they read the top's paths into lanes 0 and 2 about 7 ps better than
       sign-off does.
     - medium
     - The balance reads OpenRCX's parasitics from a DEF of the routed top,
       with the platform's cut resistances. The setup and hold repairs in
       the flow's and the capture mode keep the layout tool's own, with
       margins of 12 ps and, in the ECO, 20 ps of hold, since sign-off read
       the lane inputs' hold 11 ps below the repair (run eco-top-20).
     - sign-off ``slack`` of run eco-top-22
   * - R48
     - The hold step at FF alone cannot see setup at SS. On the lane it
       padded paths that then missed setup at SS by 48.5 ps (run
       eco-lane-20), and with the design repair included it cost the top
       126.6 ps (run eco-top-15).
     - medium
     - Dropped at both levels: on OpenRCX's parasitics the step at FF
       alone cost the top 63.4 ps of setup at SS on 206 lane inputs (run
       eco-top-21). The routed repair with both corners loaded asks for
       more hold instead.
     - sign-off ``slack`` of run eco-top-22
   * - R49
     - When the capture-mode repair is taken back, it counts the router
       markers from the first detailed route, not from the database it
       restores.
     - low
     - None: sign-off's ``routing`` check reads the layout itself.
     - sign-off ``routing`` of run eco-top-22
   * - R50
     - The specification described a trunk of fixed LVT buffers and only the
       placed balance.
     - low
     - The clocking section now describes the routed step, its aim and its
       parasitics.
     - this document
   * - R51
     - The window keeps each top register within 30 ps of every lane
       register, not of every other top register: two top registers may
       lie 34.9 ps apart at SS (-16.0 and +18.9 ps about the lanes' mean).
     - high
     - None: the target is the lane-to-top pair. Pairs of top registers
       are timed as such by sign-off's setup and hold in every mode with
       OCV.
     - sign-off ``slack`` and ``make flat-timing`` of run eco-top-25
   * - R52
     - The latch groups come late at SS and early at FF, so a hold figure
       at FF alone does not bound hold from a lane register into a lockup
       latch at SS, and a latch leaf's threshold swap moves its rising and
       falling edge by different amounts.
     - high
     - None needed: sign-off checks hold in every mode at SS as well as FF
       (shift at SS +39.3 ps, at FF +16.1 ps on the top), and flat timing reads
       shift hold +24.8 ps at SS and +5.4 ps at FF across both levels.
     - sign-off ``slack`` (hold/shift/SS) and ``make flat-timing`` of run
       eco-top-25
   * - R53
     - The window's bounds are written from one flat run of the lanes. If
       the trunk moved the lanes' span by more than the 3 ps kept inside,
       the balance would accept a register outside the real window.
     - medium
     - None in the balance: ``make flat-timing`` fails the build when the
       worst pair is over 30 ps. In run eco-top-25 the lanes span -10.6 to
       +13.7 ps about their mean at SS and -11.2 to +16.5 ps at FF, inside
       the bounds that the window assumed.
     - ``make flat-timing`` of run eco-top-25
   * - R54
     - A group of more than 100 sinks is scored on every tenth, so an
       unsampled extreme can lie outside the window while the group scores
       inside it.
     - medium
     - None in the balance: flat timing measures every register and latch.
     - ``make flat-timing`` of run eco-top-25
   * - R55
     - The routed balance cells are chosen on the estimate moved by the
       tap's offset, which does not describe the new cells' own wires, and
       nothing repeats the insertion after extraction.
     - medium
     - The threshold steps that follow read the extracted top and act on
       every tap still outside. The west latch tap, estimated 0.4 ps
       outside after its cell, came 1.0 ps inside once extracted and
       swapped (run eco-top-25).
     - balance log of run eco-top-25, ``make flat-timing``
   * - R56
     - The routed repair after the balance moves 13,372 start cells, which
       changes leaf wires after the balance and the placement order of the
       scan chains.
     - medium
     - None in the repair (frozen placement stays open). Chains and lockup
       placement are traced again on the final layout.
     - ``make scan-chains`` and ``make shift-sim`` on run eco-top-25
   * - R57
     - The spine latch group keeps the corner split of the latch path (late
       at SS, early at FF), and no single cell or threshold swap lowers its
       score, so a few ps of drift leave it at the window's edge.
     - low
     - Open: a swap together with a low-ratio cell as one move, or a latch
       feed whose path scales like the lanes'. Its margin in run eco-top-25
       is about 4 ps at each corner.
     - open; ``make flat-timing`` guards the target
   * - R58
     - The balance ignores slack, so lane-output paths into the spine's
       deskew registers lost the useful skew of release 1.0: functional
       setup at SS fell from +20.2 to +11.6 ps on
       ``u_lane3/out_data[106]`` to ``u_deskew3.word[106]``.
     - low
     - Open, with another cause. Timed at both releases, the clock sides
       of these crossings cancel within 1.2 ps; the loss is in the top's
       data paths, which the ECO's repairs build again (lane 3's
       ``stat_rotation[1]`` into the lane registers: 430.5 ps through 10
       buffers against 305.2 ps through 6), and the worst path's chain has
       a buffer 138 um away in the south strip. Leaves moved by threshold
       voltage (trial eco-top-27) and a start from release 1.0's routed
       data paths (trial eco-top-29) were not kept.
     - sign-off ``slack`` of runs top-34 and eco-top-25,
       ``runs/eco-top-trials.rst``
   * - R59
     - The balance moves the top's clock arrivals that its port budgets and
       the output ports count from.
     - low
     - None needed: the constraints take the port budgets from the built
       tree, and sign-off's port budget and port register skew checks read
       them.
     - sign-off ``clocks`` and ``constrained`` of run eco-top-25
   * - R60
     - The routed steps choose cells without reading clock slew, and a
       BUFx24 input loads its net more.
     - low
     - None needed: the constraints set no clock-path slew limit of their
       own, and sign-off reads every clock pin's slew in every mode at every
       corner.
     - sign-off ``clocks`` of run eco-top-25
   * - R61
     - A lane that locks on a header in its first frames releases that frame
       while the frequency loop is still closing, and theta can move to
       another 90-degree branch inside it, so the frame turned by the one
       correction found at its header has 1,102 to 4,016 of 4,096 symbols
       wrong at 100 units a symbol of frequency offset. The same follows
       every core reset and every MBIST run of the frame macros.
     - high
     - A frame is released only if its header starts at word 800 or later,
       derived in the specification from the loop gain, the block lengths
       and the range. Lock and the status run as before.
     - bench ``+test=first_frame`` (three core resets, every symbol at
       ``fec_data`` against the point sent); model tests
       ``test_first_frame_after_reset`` and ``test_settled_word``
   * - R62
     - A realign, skew error or MBIST run empties every deskew FIFO, so a
       realign that falls between one lane's marker and the others' throws
       the early marker away: with lane 0 90 to 100 cycles ahead, 6 of 16
       request phases set its skew error and lose a frame.
     - medium
     - A restart keeps each lane's newest marker that its FIFO still holds,
       with the read pointer on it and the fill counted from it. After an
       MBIST run of some lanes only, the other lanes keep markers that the
       tested lanes dropped, so skew errors are set once, as the
       specification states. A restart that keeps a marker of every lane
       from an earlier cycle lets the read start when it would have
       without the restart, since one cycle later a lane 126 cycles ahead
       overflowed (1 of 261 realign phases in a unit bench).
     - bench ``+test=realign`` (16 phases, then each lane in turn 114 to
       118 cycles ahead with its marker about 100 words old at the
       restart), bench ``+test=skew``, the specification's skew table (RTL
       simulation)
   * - R63
     - ``jtag_tdo`` changes just after the rising edge of TCK, so a
       receiver that samples on the rising edge has only the TAP's clock
       insertion and clock to output as hold, and no output lets the chip
       make its TDO pad inactive outside the shift states.
     - medium
     - ``jtag_tdo`` and a new ``jtag_tdo_enable`` leave flops on the
       falling edge of TCK, and the constraints time both from it against
       the same 9 ns budget.
     - bench ``+test=tap_tdo``, ``make mbist-tap-sim`` on the final
       netlist, sign-off ``slack`` in ``tap``
   * - R64
     - MBIST_CTRL and the instruction change at the rising edge that leaves
       Update-DR and Update-IR, so a TCK stopped low in Update-DR starts no
       run, and every start and stop takes effect half a TCK period late.
     - medium
     - Both latch on the falling edge in the Update states, still cleared
       by ``jtag_trst_n``.
     - bench ``+test=tap_update``, ``make mbist-tap-sim``
   * - R65
     - The chains' exit lockup latches open on the falling edge and hung
       from the south group's tree behind its balance buffers. A buffer at
       light load delays the falling edge about 1.3 ps more than the rising
       edge at SS, so behind 19 of them 16 of the 1,252 port registers lay
       up to 39.5 ps from the mean at SS, over the 35.45 ps bound (run
       top-37).
     - medium
     - The exit latches take a tap of their own beside the port, and the
       balance step times that group from the falling edge less half the
       period. Pairs of inverters as balance steps even the edges too, but
       their early and late delays spread twice as far as a buffer's, which
       cost 37 ps of hold at the ring inputs in ``shift`` (run top-38).
     - sign-off ``clocks`` of run top-39 (worst 23.0 ps at SS, 28.1 ps at
       FF)
   * - R66
     - Near the edge of the frequency range the fourth power turns by
       about 180 degrees a symbol, so f_raw falls on either side of the edge
       from block to block. A loop step taken as the plain difference then
       moves f by about 4,090 units (22.5 degrees a symbol) in one block,
       and a locked lane releases frames with wrong symbols at -8,180 and
       +8,170 units a symbol.
     - high
     - The loop takes its step on the wrapped 14-bit difference, so f
       follows the offset across the edge and may pass plus or minus 8,192.
       The step register is 12 bits wide, and W stays 800. The change goes
       into the routed lane of release 1.2 as an ECO.
     - bench ``+test=freq_edge`` (both offsets, every hypothesis m, every
       symbol at ``fec_data`` against the point sent); model test
       ``test_edge_of_range``; sign-off of runs lane-16-loop and
       top-39-loop
