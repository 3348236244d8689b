igil-CPR test mode
==================

``cpr_top`` is tested by full scan and by memory BIST. Every flip-flop on the
core and ring clocks, except the reset synchronizers, is a mux-D scan flop
(``SDFH``). The layout stitches them after placement into 32 chains, and each
chain passes through one of the eight segments of one lane. The 36 macros
(six 256x64 frame macros in each lane and three 128x64 deskew macros for
each lane in the top) are tested by a March C- controller in the top, which
you select, start and read through a JTAG TAP. The TAP has no boundary-scan
register. The figures in this note are those of the final netlists of run
top-39 (top) and run lane-16 (lane) unless another run is named.

Test pins
---------

Scan and MBIST share the mission clock pin ``core_clk``. There is no
on-chip clock controller, so the tester supplies the shift clock and the
at-speed launch and capture pulses on that pin.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - function
     - scan (shift, capture)
     - MBIST through the TAP
     - mission
   * - ``core_clk``
     - in
     - core clock, and the ring node's clock in ``scan_mode``
     - 10 ns in shift, two pulses 709 ps apart in capture
     - up to 1.41 GHz
     - 1.41 GHz
   * - ``core_rst_n``
     - in
     - core reset, to the core reset synchronizers only
     - high
     - high
     - high after reset
   * - ``ring_clk``
     - in
     - ring node clock
     - 0
     - any
     - 125 MHz
   * - ``ring_rst_n``
     - in
     - ring reset, to the ring reset synchronizer only
     - high
     - any
     - high after reset
   * - ``scan_mode``
     - in
     - selects ``core_clk`` for the ring node
     - 1
     - 0
     - 0
   * - ``scan_en``
     - in
     - shift enable of every scan flop, in the top and the lanes
     - 1 in shift, 0 in capture
     - 0
     - 0
   * - ``scan_in[31:0]``
     - in
     - chain inputs
     - pattern data
     - no effect
     - no effect
   * - ``scan_out[31:0]``
     - out
     - chain outputs, from the exit lockup latches
     - pattern data
     - follow the chains' last flops
     - follow the chains' last flops
   * - ``jtag_tck``
     - in
     - TAP clock, up to 50 MHz
     - stopped at 0
     - running
     - stopped with no probe
   * - ``jtag_trst_n``
     - in
     - TAP reset, asynchronous
     - 0
     - pulsed low, then 1
     - 0 with no probe
   * - ``jtag_tms``, ``jtag_tdi``
     - in
     - TAP mode select and data in
     - any
     - driven
     - any
   * - ``jtag_tdo``
     - out
     - TAP data out
     - 0
     - data in Shift-IR and Shift-DR, 0 elsewhere
     - 0
   * - ``jtag_tdo_enable``
     - out
     - TAP data out enable
     - 0
     - high in Shift-IR and Shift-DR, 0 elsewhere
     - 0

Nothing gates the scan ports by mode. While ``scan_en`` is low every scan
flop takes its D input, so ``scan_in`` has no effect, and ``scan_out``
follows the last flop of its chain through the exit latch. Leave both
unused in the system.

Modes and clocks
----------------

The constraints of both levels select their mode through ``SIGNOFF_MODE``.
The values below are those that the top's constraints hold in each mode.
The lane has ``func``, ``shift``, ``capture`` and ``mbist``, with the lane's
``mbist_enable`` in place of the MBIST select.

.. list-table::
   :header-rows: 1

   * - mode
     - ``core_clk``
     - ring node clock
     - ``jtag_tck``
     - ``scan_mode``
     - ``scan_en``
     - also held
   * - ``func``
     - 709 ps
     - ``ring_clk``, 8 ns
     - 20 ns
     - 0
     - 0
     - MBIST select 0
   * - ``shift``
     - 10 ns
     - ``core_clk`` through the mux
     - 20 ns
     - 1
     - free
     - ``ring_clk`` 0
   * - ``capture``
     - 709 ps
     - ``core_clk`` through the mux
     - 20 ns
     - 1
     - 0
     - ``ring_clk`` 0
   * - ``mbist``
     - 709 ps
     - ``ring_clk``, 8 ns
     - 20 ns
     - 0
     - 0
     - MBIST select 1
   * - ``tap``
     - 709 ps
     - ``ring_clk``, 8 ns
     - 20 ns
     - 0
     - 0
     -

The MBIST select is held at the outputs of the controller's lane and deskew
enable flops and of each deskew collar's ``active`` flop, which decide who
owns the macros.

In ``scan_mode`` the clock mux ``u_ring_clock_mux`` hands the ring node, its
231 flops and its reset synchronizer to ``core_clk``, so one tester clock
drives every chain flop. The ring flops keep their own clock tree after the
mux, which the layout balanced to the core registers in scan mode. The mux
is a plain gate, because its select is static in every mode. Change
``scan_mode`` only while ``core_clk`` and ``ring_clk`` are both stopped low,
and hold ``ring_clk`` at 0 in shift and capture.

Shift runs at 100 MHz. Outside shift the sign-off constraints drop the
checks at the scan flops' ``SI`` pins, the lockup latches' D pins and the
lanes' scan inputs, and hold the scan outputs to 14 core periods (9.93 ns),
the bound that the layout flow put on every chain link. Never shift faster
than that. The shift simulation asserts that ``scan_en`` is never high at a
faster clock. Capture is launch-off-capture at 709 ps (1.41 GHz) with
``scan_en`` low. In shift and capture the ring ports are timed against
``core_clk`` like the lane ports.

Every budget below is counted from the mean clock arrival at the registers.

.. list-table::
   :header-rows: 1

   * - ports
     - shift (10 ns)
     - capture (709 ps)
   * - ``scan_in``, ``scan_en``, ``scan_mode`` arrive
     - up to 4.5 ns after the rising edge
     - ``scan_en`` and ``scan_mode`` static
   * - ``scan_out`` valid
     - 5.5 ns after the rising edge
     - not used
   * - ``lane_data``, ``lane_valid``, ``ring_in_*`` arrive
     - up to 5 ns after the rising edge
     - up to 355 ps after the rising edge
   * - ``fec_*``, ``ring_out_*`` valid
     - 6 ns after the rising edge
     - 425 ps after the rising edge (284 ps budget)

At sign-off, with its own extraction, the timing of run top-39 passes
every mode. Setup holds by 327.3 ps in shift and 10.7 ps in capture at SS,
and hold by 4.4 ps in both at FF. The flow's static timer reads +81.6 ps of
setup in shift and +8.4 ps in capture at SS, and +10.4 ps and +11.9 ps of
hold in shift and capture at FF. Flat timing across both levels passes
capture and shift at SS and FF, with hold at +17.0 ps (SS) and +5.3 ps (FF).

TCK runs at up to 50 MHz. The constraints take ``jtag_tms``, ``jtag_tdi``
and ``jtag_trst_n`` as arriving up to 9 ns after the rising edge of TCK and
``jtag_tdo`` and ``jtag_tdo_enable`` as valid 11 ns after it, which is 1 ns
after the falling edge that launches them.

Resets, clock gates and the TAP in test
---------------------------------------

Seven reset synchronizers (``u_core_reset_sync``,
``g_lane_reset[0..3].u_sync``, ``u_feed_reset_sync`` and
``u_ring_reset_sync``) are 14 flops with an asynchronous clear from
``core_rst_n`` or ``ring_rst_n``. No ASAP7 scan flop has an asynchronous
clear, so they are off the chains, and there is no bypass in ``scan_mode``.
Every other register on the core and ring clocks resets synchronously
through its D input. Hold ``core_rst_n`` and ``ring_rst_n`` high from before
the first load to the end of the pattern set, so that the synchronizers'
outputs stay at 1 after their first two clock edges. A low reset does not
disturb the shift, because a scan flop takes ``SI`` whatever its reset (the
shift simulation holds both resets low), but in capture a low
``core_rst_n`` holds each lane's carrier group in reset, which takes the
synchronizer's output without a register.

There are no clock gates in this release. The lane builds an ``ICGx1`` with
its test enable on ``scan_en`` only for correlator columns beyond the
second, and at two columns it has none. The top has none either, and the
final netlists of both levels contain no ``ICG`` cell.

The TAP runs on TCK and stays off the chains. Its 165 flops are 118 plain
flops and 47 with an asynchronous clear from ``jtag_trst_n`` (state,
instruction, MBIST_CTRL, ``jtag_tdo`` and ``jtag_tdo_enable``). The
instruction, MBIST_CTRL, ``jtag_tdo`` and ``jtag_tdo_enable``, 43 flops,
take the falling edge of TCK through one inverter. Hold ``jtag_trst_n`` low
and TCK stopped during scan. The TAP's outputs to the MBIST controller are
then 0, and so are ``jtag_tdo`` and ``jtag_tdo_enable``. In all, 179 flops
are off the chains.

Scan chains
-----------

Chain i runs from ``scan_in[i]`` through a segment of 121 or 122 top flops,
an entry lockup latch, segment i mod 8 of lane i / 8, and an exit lockup
latch to ``scan_out[i]``. A top segment that holds ring node flops takes
them first and passes to its core flops through a third latch. The stitcher
cuts the top's scan flops into 32 equal shares by height, the southern ones
for the south lanes (chains 16 to 31), and orders each share in 3 um columns
west to east. The lane cuts its own flops into eight shares the same way.

Every lockup latch is a ``DLLx1`` in the top (one was sized up to
``DLLx2``), transparent while its clock is low, and adds no shift cycle.
The latches are named after their chain.

.. list-table::
   :header-rows: 1

   * - latch
     - clock
     - placed
   * - ``scan_lockup_<i>_clock``
     - ring node clock (``core_clk`` through the mux)
     - beside the segment's last ring flop
   * - ``scan_lockup_<i>_in``
     - ``core_clk``
     - about 2 um outside the lane's ``scan_in`` pin
   * - ``scan_lockup_<i>_out``
     - ``core_clk``
     - beside the ``scan_out[i]`` port at the south edge

The exit latch stands beside the port rather than beside the lane, because
it opens on the falling edge and the port's budget takes 45% of the shift
period. An ASAP7 scan flop has only a ``QN`` output, and each flop feeds the
next ``SI`` from ``QN``, so a chain of odd length shows at ``scan_out`` the
complement of the bit you shifted in.

The chain tracer (``scripts/scan_chains.py``, ``make scan-chains``) finds
74,699 scan flops on the final netlists, all of them on a chain. That is
3,923 in the top and 17,694 in each lane, with 70 lockup latches (32 entry,
32 exit and 6 ring to core). Chains are 2,333 to 2,335 flops long, a ratio
of 1.0009. The table below is generated by ``scripts/chain_table.py`` from
the tracer's report on the final netlists of runs top-39 and lane-16. To renew it after ``make scan-chains``, run
``python3 scripts/chain_table.py build/shift/top/chains.json --doc
doc/test_mode.rst``.

.. chain table start
.. Generated by scripts/chain_table.py from the chain tracer's report. Edit the
.. generator and run it again rather than editing the table.

.. list-table::
   :header-rows: 1

   * - ports
     - lane segment
     - top flops
     - lane flops
     - length
     - lockup latches
     - scan_out
   * - ``scan_in[0]``, ``scan_out[0]``
     - lane 0, segment 0
     - 122
     - 2211
     - 2333
     - entry, exit
     - inverted
   * - ``scan_in[1]``, ``scan_out[1]``
     - lane 0, segment 1
     - 123
     - 2212
     - 2335
     - entry, exit
     - inverted
   * - ``scan_in[2]``, ``scan_out[2]``
     - lane 0, segment 2
     - 122
     - 2212
     - 2334
     - entry, exit
     - true
   * - ``scan_in[3]``, ``scan_out[3]``
     - lane 0, segment 3
     - 123
     - 2212
     - 2335
     - entry, exit
     - inverted
   * - ``scan_in[4]``, ``scan_out[4]``
     - lane 0, segment 4
     - 122
     - 2211
     - 2333
     - entry, exit
     - inverted
   * - ``scan_in[5]``, ``scan_out[5]``
     - lane 0, segment 5
     - 123
     - 2212
     - 2335
     - entry, exit
     - inverted
   * - ``scan_in[6]``, ``scan_out[6]``
     - lane 0, segment 6
     - 123
     - 2212
     - 2335
     - entry, exit
     - inverted
   * - ``scan_in[7]``, ``scan_out[7]``
     - lane 0, segment 7
     - 122
     - 2212
     - 2334
     - entry, exit
     - true
   * - ``scan_in[8]``, ``scan_out[8]``
     - lane 1, segment 0
     - 123
     - 2211
     - 2334
     - entry, exit
     - true
   * - ``scan_in[9]``, ``scan_out[9]``
     - lane 1, segment 1
     - 122
     - 2212
     - 2334
     - entry, exit
     - true
   * - ``scan_in[10]``, ``scan_out[10]``
     - lane 1, segment 2
     - 123
     - 2212
     - 2335
     - entry, exit
     - inverted
   * - ``scan_in[11]``, ``scan_out[11]``
     - lane 1, segment 3
     - 123
     - 2212
     - 2335
     - entry, exit
     - inverted
   * - ``scan_in[12]``, ``scan_out[12]``
     - lane 1, segment 4
     - 122
     - 2211
     - 2333
     - entry, exit
     - inverted
   * - ``scan_in[13]``, ``scan_out[13]``
     - lane 1, segment 5
     - 123
     - 2212
     - 2335
     - entry, exit
     - inverted
   * - ``scan_in[14]``, ``scan_out[14]``
     - lane 1, segment 6
     - 122
     - 2212
     - 2334
     - entry, exit
     - true
   * - ``scan_in[15]``, ``scan_out[15]``
     - lane 1, segment 7
     - 123
     - 2212
     - 2335
     - entry, exit
     - inverted
   * - ``scan_in[16]``, ``scan_out[16]``
     - lane 2, segment 0
     - 123 (79 ring)
     - 2211
     - 2334
     - ring to core, entry, exit
     - true
   * - ``scan_in[17]``, ``scan_out[17]``
     - lane 2, segment 1
     - 122 (31 ring)
     - 2212
     - 2334
     - ring to core, entry, exit
     - true
   * - ``scan_in[18]``, ``scan_out[18]``
     - lane 2, segment 2
     - 123 (23 ring)
     - 2212
     - 2335
     - ring to core, entry, exit
     - inverted
   * - ``scan_in[19]``, ``scan_out[19]``
     - lane 2, segment 3
     - 122 (29 ring)
     - 2212
     - 2334
     - ring to core, entry, exit
     - true
   * - ``scan_in[20]``, ``scan_out[20]``
     - lane 2, segment 4
     - 123 (35 ring)
     - 2211
     - 2334
     - ring to core, entry, exit
     - true
   * - ``scan_in[21]``, ``scan_out[21]``
     - lane 2, segment 5
     - 123 (34 ring)
     - 2212
     - 2335
     - ring to core, entry, exit
     - inverted
   * - ``scan_in[22]``, ``scan_out[22]``
     - lane 2, segment 6
     - 122
     - 2212
     - 2334
     - entry, exit
     - true
   * - ``scan_in[23]``, ``scan_out[23]``
     - lane 2, segment 7
     - 123
     - 2212
     - 2335
     - entry, exit
     - inverted
   * - ``scan_in[24]``, ``scan_out[24]``
     - lane 3, segment 0
     - 122
     - 2211
     - 2333
     - entry, exit
     - inverted
   * - ``scan_in[25]``, ``scan_out[25]``
     - lane 3, segment 1
     - 123
     - 2212
     - 2335
     - entry, exit
     - inverted
   * - ``scan_in[26]``, ``scan_out[26]``
     - lane 3, segment 2
     - 123
     - 2212
     - 2335
     - entry, exit
     - inverted
   * - ``scan_in[27]``, ``scan_out[27]``
     - lane 3, segment 3
     - 122
     - 2212
     - 2334
     - entry, exit
     - true
   * - ``scan_in[28]``, ``scan_out[28]``
     - lane 3, segment 4
     - 123
     - 2211
     - 2334
     - entry, exit
     - true
   * - ``scan_in[29]``, ``scan_out[29]``
     - lane 3, segment 5
     - 122
     - 2212
     - 2334
     - entry, exit
     - true
   * - ``scan_in[30]``, ``scan_out[30]``
     - lane 3, segment 6
     - 123
     - 2212
     - 2335
     - entry, exit
     - inverted
   * - ``scan_in[31]``, ``scan_out[31]``
     - lane 3, segment 7
     - 123
     - 2212
     - 2335
     - entry, exit
     - inverted

.. chain table end

Shift and capture
-----------------

A pattern is loaded in 2,332 shift cycles, the length of the longest chain,
so it takes about 23.4 us at 100 MHz with its capture. Apply it as follows.

#. With ``core_clk`` and ``ring_clk`` stopped low, set ``scan_mode`` to 1,
   ``jtag_trst_n`` to 0 and ``jtag_tck`` to 0, and raise ``core_rst_n`` and
   ``ring_rst_n``. The first shift edges release the synchronizers.
#. Raise ``scan_en`` at least one shift period before the first shift edge.
#. Shift 2,332 cycles at 10 ns, changing ``scan_in`` within 4.5 ns of each
   rising edge. Pad the chains of 2,330 and 2,331 flops at the start of the
   load, because the first bits shifted into them leave before it ends.
#. Lower ``scan_en`` within 4.5 ns of the last shift edge and leave at least
   one shift period before the launch pulse. The tree from ``scan_en`` to
   the scan flops is timed only at the shift period.
#. Pulse ``core_clk`` twice, 709 ps apart, to launch and capture.
#. Raise ``scan_en`` and leave one shift period before the first shift edge
   of the next load, which unloads the captured values.

The exit latch passes the last flop's value while ``core_clk`` is low, so
the first unloaded bit is on ``scan_out`` before the first shift edge, and
each new bit appears after a falling edge. Strobe ``scan_out`` from 5.5 ns
after a rising edge until the next rising edge. The shift simulation
strobes 1 ns before the rising edge.

MBIST through the TAP
---------------------

The TAP follows the IEEE 1149.1 state machine with a 4-bit instruction
register. Capture-IR loads 0001, and Test-Logic-Reset selects IDCODE.
Registers shift in at ``jtag_tdi`` and out at ``jtag_tdo``, least
significant bit first.

.. list-table::
   :header-rows: 1

   * - instruction
     - code
     - data register
     - length
   * - IDCODE
     - 0001
     - 0x1C9A7001
     - 32
   * - MBIST_CTRL
     - 0100
     - [35:0] macro select, [36] start
     - 37
   * - MBIST_STATUS
     - 0101
     - [35:0] fail, [36] done, [37] busy
     - 38
   * - BYPASS
     - 1111 and every other code
     - captures 0
     - 1

MBIST_CTRL captures its present value and takes the shifted value on the
falling edge of TCK in Update-DR, so a run starts even if you stop TCK low
right after that edge. MBIST_STATUS captures busy, done and the fail flags in Capture-DR
through two-flop synchronizers on TCK and ignores Update-DR. Select and fail
bits name the macros as follows.

.. list-table::
   :header-rows: 1

   * - bits
     - macros
   * - 6i + b (0 to 23)
     - frame macro b of lane i (``u_lane<i>.u_buffer.g_macro[b].u_sram``)
   * - 24 + 3i + b (24 to 35)
     - deskew macro b of lane i (``u_deskew<i>.g_macro[b].u_regfile``)

To run the test, keep ``scan_mode`` and ``scan_en`` at 0 and ``core_clk``
running with ``core_rst_n`` high, since the controller resets with the core.

#. Pulse ``jtag_trst_n`` low for at least 10 ns, which also clears
   MBIST_CTRL, and move the TAP to Run-Test/Idle. Five TMS ones reach
   Test-Logic-Reset as well but keep MBIST_CTRL.
#. Shift 0100 into the instruction register.
#. Shift the 37-bit MBIST_CTRL with the select in bits 35 to 0 and start 1
   (0x1FFFFFFFFF for every macro). A run starts only when start rises in
   Update-DR, so write start 0 first if the last run left it at 1.
#. Shift 0101 into the instruction register and scan the 38-bit
   MBIST_STATUS until done (bit 36) is 1. Busy (bit 37) is 1 while the run
   lasts.
#. Read the fail flags in bits 35 to 0. A 1 marks a failing macro, and a
   passing run of every macro reads 0x1000000000. The flags and done hold
   until the next start or core reset.

Writing start 0 during a run stops it, and so does ``jtag_trst_n``, within
4 core cycles (the interface description's TAP section gives each step to
the edge). Done then stays 0. The clear at the start of a run clears
every fail flag, selected or not. The lanes with a selected macro hold
their datapath in reset and drop their input words, and the deskew of any
lane with a selected macro drops its words and restarts the alignment. The
other lanes run on, and the tested lanes start acquisition again once the
run ends.

``jtag_tdo`` and ``jtag_tdo_enable`` are launched on the falling edge of
TCK, and each bit of TDO holds from one falling edge to the next. Strobe TDO
on the rising edge of TCK, as IEEE 1149.1 does, or at any time from 1 ns
after the falling edge that launches a bit to the next falling edge.
Outside Shift-IR and Shift-DR ``jtag_tdo_enable`` is low and ``jtag_tdo`` is
0, so a pad driven from both is inactive there.

The run length follows from ``mbist_controller``. The address counter has
8 bits, so every element covers 256 addresses, the depth of the frame
macros, and the controller makes one operation a core cycle. March C- has
six elements. Elements 0 (w0) and 5 (r0) make one operation an address, and
elements 1 to 4 (r0 w1, r1 w0, then r0 w1 and r1 w0 descending) make two,
so a run makes 10 operations an address, 10 x 256 = 2,560 cycles. One cycle
each in SETTLE and CLEAR and 32 in DRAIN, which lets the last reads reach
the fail flags, bring busy to 2,594 core cycles, 1.84 us at 709 ps. The
start takes about 4 core cycles to reach the controller (two synchronizer
stages and an edge detector), and the status takes two TCK cycles to reach
MBIST_STATUS. The 128-word deskew macros act only while address bit 7 is 0,
so each sees 1,280 operations within the same run. Every write and compare
uses a solid background, all zeros or all ones.

What was simulated
------------------

Every simulation below is zero-delay. At-speed behaviour rests on static
timing alone.

.. list-table::
   :header-rows: 1

   * - check
     - target
     - netlist
     - result
   * - chain trace
     - ``make scan-chains``
     - final netlists of runs top-39 and lane-16
     - 32 chains, all 74,699 scan flops, 70 latches, pass
   * - shift, top
     - ``make shift-sim``
     - final netlists of runs top-39 and lane-16
     - 2,399 cycles at 10 ns, 2,069 bits checked, none wrong or unknown
   * - shift, lane
     - ``make shift-sim SHIFT_LEVEL=lane``
     - final lane netlist of run lane-13
     - 8 chains, 516 bits shifted, none wrong (run lane-13)
   * - MBIST and TAP
     - ``make mbist-tap-sim``
     - final netlists of runs top-39 and lane-16
     - IDCODE, BYPASS, an unused code and a run on all 36 macros pass, with
       TDO sampled at the rising edge and its enable checked in every state. With
       a stuck bit in frame macro 4 of lane 2, fail bit 16 alone is set.
   * - four-state
     - ``make four-state``
     - RTL and the final netlists of runs top-39 and lane-16
     - no control output unknown over 5,000 core cycles after the resets
   * - gate-level bench
     - sign-off of run top-39, tests ``tap`` and ``mbist``
     - final netlist of run top-39
     - pass from three random initial states and with every register
       starting at 1

The capture cycle has not been simulated at any level.

In run top-39's sign-off the crossing check passes, since each
synchronizer's second stage follows its first in the chain, and the
equivalence check passes with the 32 lane ``scan_in`` pins held at 0, as
they are outside shift. The chain wiring itself is checked only by the
trace and the shift simulation.

This release contains no ATPG pattern set and no fault coverage figure.
No ATPG tool has been run on the netlists, so the pattern count, the
coverage and the effect of the 179 flops off the chains on it are unknown.
There is no scan compression, no on-chip clock control and no
boundary-scan register. MBIST reports one pass or fail flag a macro, with
no failing address and no repair.
