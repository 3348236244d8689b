igil-CPR specification
======================

igil-CPR recovers the carrier and finds the frame of four DP-QPSK wavelength
lanes. Each lane takes 16 symbols a core cycle from the equalizer (8 on each
polarization, 7-bit I and Q, with a valid). At 1.41 GHz that is 11.3 GBd a
polarization and 45 Gb/s raw a lane. A lane removes the frequency offset and
the carrier phase, finds the 32-symbol frame header under its 16 ambiguity
hypotheses, holds the frame in SRAM until the hypothesis is known, and
releases the corrected frame at full rate. The top aligns the four lanes and
hands 4 x 192 bits a cycle, with a frame marker, to the FEC.

The ports, registers, ring protocol and TAP are given in the interface
description (``doc/interface.rst``). This document gives the function that
you see at those ports, exactly enough to write a bit-true model from it,
and the floorplan, clocking and test structure that the implementation
follows.

Levels
------

.. list-table::
   :header-rows: 1

   * - level
     - module
     - instances
     - own cells (estimate)
     - macros
   * - partition
     - ``cpr_lane``
     - ``u_lane0`` to ``u_lane3``
     - 74,000 at 8 columns; 90,995 standard cells at 2 (run lane-16)
     - 6 x ``fakeram_256x64``
   * - top
     - ``cpr_top``
     - one
     - 28,000; 11,101 at synthesis (run top-37)
     - 12 x ``fakeregfile_128x64``, 4 x ``cpr_lane``

The lane is hardened once and placed four times. Its parameter ``COLUMNS``
(correlator columns, 2 to 8) sets the size, and its default is 2. A lane with C columns
tests C hypotheses a frame, so acquisition takes ceil(16/C) frames.

The top's own logic comes to 11,101 cells at synthesis (run top-37), well
under the estimate of 28,000: 4,102 registers, 4,007 buffers and ties, and
2,992 other cells. The deskew keeps its words in the twelve register files,
and the deskew and the output path only register and select words, so little
logic stands between the top's registers. With the clock tree and the repair
and hold buffers, the final netlist of the routed top holds 32,712
instances (run top-39).

Number formats
--------------

Every sample is two's complement. A phase is an unsigned 16-bit number in
which 65,536 is one turn, so 90 degrees is 16,384. ``>>>`` is an arithmetic
shift right (floor division by a power of two). ``sat31(x)`` limits x to -31
to +31. Words are counted in valid cycles: word t is the t-th word that a
unit accepts with its valid set after reset, starting at t = 0. Every rule
below is stated in words, so gaps in the valid change no result, only the
cycle on which it appears.

Symbol order
------------

A lane word holds symbol j (0 to 7, j = 0 first in time) of polarization X in
bits ``14*j +: 14`` and of polarization Y in bits ``112 + 14*j +: 14``, with I
in the upper 7 bits of each symbol. Symbol j of word t is symbol n = 8t + j of
its polarization. Output words use the same order with 12-bit symbols (I in
the upper 6 bits): X in ``12*j +: 12`` and Y in ``96 + 12*j +: 12``.

Frame
-----

A frame is 2,048 symbols a polarization, which is 256 words. Its first 32
symbols on each polarization are the header. Header symbol n is a QPSK point
with index q (0 to 3), and point q is (+,+), (-,+), (-,-), (+,-) for q = 0,
1, 2, 3, so that index q + 1 is point q turned by +90 degrees. The header
indices, n = 0 first, are:

.. list-table::
   :header-rows: 1

   * - polarization
     - q for n = 0 to 31
   * - X
     - ``21300020100330103001030101231021``
   * - Y
     - ``01200013323322111023232003121330``

The header starts at symbol o (the offset, 0 to 7) of some word, on both
polarizations together. Frames follow each other without gaps, so every
header of a lane has the same offset, 256 words apart.

Trigonometric tables
--------------------

The lane uses an 8-bit phase index p (the upper 8 bits of a 16-bit phase).
``sin8(p)`` is built from the quarter wave ``Q(p) = floor(127 sin(2 pi p /
256) + 0.5)`` for p = 0 to 64: ``sin8(p) = Q(p)`` for p up to 64, ``Q(128 -
p)`` for 64 to 128, ``-Q(p - 128)`` for 128 to 192 and ``-Q(256 - p)`` for
192 to 255. ``cos8(p) = sin8((p + 64) mod 256)``. Q(0) to Q(64) are::

    0 3 6 9 12 16 19 22 25 28 31 34 37 40 43 46 49 51 54 57 60 63 65 68 71
    73 76 78 81 83 85 88 90 92 94 96 98 100 102 104 106 107 109 111 112 113
    115 116 117 118 120 121 122 122 123 124 125 125 126 126 126 127 127 127
    127

Angle of a vector
-----------------

``angle(x, y)`` is a 16-bit phase computed by 14 steps of CORDIC on integers
wide enough that nothing overflows (the input plus 3 bits)::

    if x < 0: x, y, z = -x, -y, 32768   else: z = 0
    for i in 0 .. 13:
        if y >= 0: x, y, z = x + (y >>> i), y - (x >>> i), z + A[i]
        else:      x, y, z = x - (y >>> i), y + (x >>> i), z - A[i]
    angle = z mod 65536

with A = 8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1. Both
updates of a step use the x and y from before the step. ``s16(a)`` reads a
16-bit phase as signed, -32,768 to 32,767.

Lane function
-------------

The lane's data flow runs west to east through these units.

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - function
   * - input register
     - ``lane_input``
     - registers ``in_data`` and ``in_valid`` at the west edge
   * - frequency estimator
     - ``freq_estimator``
     - differential fourth power, block sum, angle, loop filter
   * - phase accumulator
     - ``phase_accumulator``
     - one-cycle 16-bit accumulator with load mux, 8 phases a word
   * - phase estimator
     - ``phase_estimator``
     - block fourth power of the frequency-corrected symbols, angle, unwrap
   * - derotator
     - ``derotator``
     - 16 complex multipliers, rounding and saturation to -31 to +31
   * - slicer and window
     - ``header_window``
     - sign bits of the derotated symbols, 40 symbols a polarization
   * - correlator column
     - ``correlator_column`` x ``COLUMNS``
     - one hypothesis at a time, 8 popcount trees (one an offset)
   * - acquisition control
     - ``acquisition_control``
     - hypothesis schedule, detection, lock, fold, lock monitor
   * - frame buffer
     - ``frame_buffer``
     - a ring of 512 words in two banks of three ``cpr_sram_256x64``
   * - frame release
     - ``frame_release``
     - read-side alignment, rotation by each frame's own correction
   * - MBIST collar
     - ``lane_mbist``
     - registered command, SRAM input muxes, compare, sticky fail flags

Fourth powers
~~~~~~~~~~~~~

For every input symbol s = (I, Q)::

    a = (I*I - Q*Q) >>> 6          b = (2*I*Q) >>> 6
    c = (a*a - b*b) >>> 8          d = (2*a*b) >>> 8

(c, d) is the symbol's fourth power, each part within -64 to 64.

Frequency estimator
~~~~~~~~~~~~~~~~~~~

For each symbol, with (c', d') the fourth power of the previous symbol of
the same polarization (symbol 7 of the previous word for j = 0, and (0, 0)
before the first word)::

    eR = c*c' + d*d'               eI = d*c' - c*d'

E(t) is the sum of (eR, eI) over the 16 symbols of word t. Block b covers
words 32b to 32b + 31, and F(b) is the sum of E(t) over it. Then::

    v      = F(b) >>> 8                       (each part)
    f_raw  = s16(angle(vR, vI)) >>> 2         (-8192 to 8191)
    f(b)   = f(b-1) + (sext14((f_raw - f(b-1)) mod 16384) >>> 2),   f(-1) = 0

with sext14 reading a 14-bit number as signed (-8192 to 8191). The loop thus
takes its error on the 90-degree branch nearest f(b-1), so f follows an
offset at the edge of the range, where f_raw falls on either side of the
edge from block to block. f(b) is 16-bit signed, may pass plus or minus
8192, and becomes the increment for words 32(b+2) on. Words 0 to 63 use an
increment of 0.

Phase accumulator
~~~~~~~~~~~~~~~~~

The increment of word t is ``f_eff(t) = f + 16384 * fold(t)`` (mod 65536),
where fold(t) is the lock's frequency hypothesis m for words that lie in the
fold (see Lock) and 0 otherwise. With acc(0) = 0::

    phi_j(t) = acc(t) + j * f_eff(t)           (mod 65536)
    acc(t+1) = acc(t) + 8 * f_eff(t)           (mod 65536)

Note that 8 times the fold is a whole number of turns, so the fold turns
symbol j by m x j x 90 degrees and leaves the accumulator's sequence alone.

Phase estimator
~~~~~~~~~~~~~~~

Each symbol's fourth power is turned back by four times its own phase, with
p = ((4 * phi_j(t)) mod 65536) >>> 8::

    rR = (c*cos8(p) + d*sin8(p)) >>> 7
    rI = (d*cos8(p) - c*sin8(p)) >>> 7

Block q covers words 16q to 16q + 15, and P(q) is the sum of (rR, rI) over
its 256 symbols. A QPSK point's fourth power lies at 180 degrees, so::

    theta_raw = s16(angle(PR, PI) - 32768) >>> 2
    theta(q)  = theta(q-1) + sext14((theta_raw - theta(q-1)) mod 16384)

with theta(-1) = 0 and theta 16-bit (mod 65536). This is the unwrap: each new block estimate
is taken on the 90-degree branch nearest the last one. theta(q) applies to
words 16(q+2) on, and words 0 to 31 use 0.

Derotator
~~~~~~~~~

Each symbol is turned by its phase ``Phi = phi_j(t) + theta`` (mod 65536),
with p = Phi >>> 8::

    yI = sat31((I*cos8(p) + Q*sin8(p) + 128) >>> 8)
    yQ = sat31((Q*cos8(p) - I*sin8(p) + 128) >>> 8)

The output never holds -32, so every later turn by a multiple of 90 degrees
is exact.

Slicer and hypotheses
~~~~~~~~~~~~~~~~~~~~~

Each derotated symbol gives two bits, ``yI < 0`` and ``yQ < 0``. A point q
has the bits (0,0), (1,0), (1,1), (0,1) for q = 0 to 3.

Hypothesis h = 4m + k (k, m = 0 to 3) states that derotated header symbol n
is header point q turned by (k + m n) x 90 degrees, that is point (q + k + m
n) mod 4. Its expected bits are those of that point on both polarizations,
128 bits in all. Turning by 180 degrees inverts every bit, so the score of
hypothesis (k + 2, m) is 128 minus that of (k, m).

The window at word t holds words t - 4 to t. For offset o it gives the 32
symbols a polarization that start at symbol o of word t - 4. The score
S(t, o, h) is the number of the 128 window bits that equal hypothesis h's
expected bits (0 to 128).

Acquisition
~~~~~~~~~~~

Acquisition starts at word t_s (0 after reset). From there the words are cut
into windows of 256, and window v uses hypothesis group G = v mod
ceil(16/C). Column c tests hypothesis h = G C + c, and none where that is 16
or more. A column scores every offset of every word of its window.

The lane locks at the first word t whose best score reaches
``cfg_threshold``. The best is the highest score, and a tie goes to the lower
column, then the lower offset. That word fixes the hypothesis (k, m), the
offset o and the detected frame, which starts at symbol o of word w = t - 4.

Lock and fold
~~~~~~~~~~~~~

From the next header on, at word w + 256, the increment carries the fold m
(fold(t) = m). Each later header, at words w + 256 i, is scored at offset o
by two columns, which hold (k, m) = (0, 0) and (1, 0), and are read as four
candidates: k' = 0 gives S0, 1 gives S1, 2 gives 128 - S0 and 3 gives 128 -
S1. The highest is taken, a tie going to the lower k'. If it reaches the
threshold the header is a hit, and its frame is released turned by k' if
it starts at word W or later (see Release).
Otherwise it is a miss, and its frame is not released. The columns of the
other hypotheses are clock-gated off while the lane is locked.

After ``cfg_miss_limit`` misses in a row (1 to 7; 0 counts as 1) the lane
leaves lock, and the loss counter counts up (saturating at 255). The count
is compared with the limit only when a miss is counted, so a limit lowered
below the misses already counted ends lock at the next miss. The fold ends
at the start word of the header after the last missed one, w_miss +
256, because the phase accumulator runs ahead of the correlator and can only
change at a word that is known in advance. Acquisition starts again at that
word (t_s = w_miss + 256).

While ``cfg_hold`` is high the lane detects nothing and queues no frame for
release. If it rises in lock, the lane leaves lock as after a miss, without
counting a loss. The next header evaluated then counts as the last missed
one, without a loss. Acquisition starts at the first word after it falls, and no
earlier than the end of the fold. The word on which the
lane sees a change of ``cfg_hold`` depends on the pipeline, so change it
during a gap in the traffic if you need a bit-true result.

Scores are taken from word 4 on, so that the window holds only words of the
present run.

Release
~~~~~~~

The frame buffer writes every derotated word into a ring of 512 words and
reads the word written 256 words before, so a frame is released 257 words
after its header was written. The read side aligns: output word i of a frame
that starts at symbol o of word w holds symbols n = 8i to 8i + 7 of each
polarization, from words w + i and w + i + 1. A released frame has 256
output words, ``out_frame`` is high on word 0, and ``out_valid`` is high on
each of them.

Each output symbol is turned back by r x 90 degrees, that is (I, Q) becomes
(I, Q), (Q, -I), (-I, -Q) or (-Q, I) for r = 0 to 3:

* a symbol that was derotated before the fold, in the detected frame, gets r
  = (k + m n) mod 4, which for output position j' is (k + m j') mod 4;
* a symbol of the detected frame derotated in the fold (its last o symbols)
  gets r = (k - m o) mod 4;
* every symbol of a later hit frame gets that frame's k'.

Frames that were never detected, missed frames, and frames whose header
starts before word W = 800 are not released. A header before W is detected
and scored as above, and sets the lock, the fold, the miss count and the
status like any other. Words count from reset and from the end of an MBIST
run of the lane's macros, which restarts the lane at word 0.

W is the first word from which every symbol of a frame sees settled
estimators, for any frequency offset within the estimator's range. With e(b)
the residual f_true - f(b) on the 90-degree branch nearest f(b), the loop
filter gives e(b) = e(b-1) - (e(b-1) >>> 2) with e(-1) = f_true, which is
ceil(3 e(b-1) / 4) for either sign, so a positive residual falls more
slowly. From f_true = 8191 it is 12 units a symbol or less from block 22 on,
and f(22) applies from word 768. A symbol takes theta from a block that
ended 17 to 32 words before, so it sees the residual over at most 320
symbols. At 12 units a symbol that is 3,840 units, under 22.5 degrees, which
leaves half of the 45-degree branch limit to the block estimate and the
table index, and each unwrap step is at most 1,536 units. The first phase
block that starts at word 768 applies from word 800, so
W = 32 x (22 + 3) = 800.

Release follows writing, so the last frame stays in the buffer until 257
more words have come in. The latency from a word's input to its output is
257 words plus the lane's fixed pipeline.

Top function
------------

Lanes 1 and 3 take their inputs through one more register stage in the
spine (``lane_feed``), since those wires cross a west lane. Each lane's
output goes to its deskew buffer (``deskew``), a 128-entry FIFO of three
``cpr_regfile_128x64`` written on the lane's ``out_valid``.

The deskew waits until every lane has written a frame marker, then reads
the four FIFOs together from their markers, one word from each on every
cycle in which all four hold one. ``fec_data`` carries lane i's word in bits
``192*i +: 192``, ``fec_frame`` is high with the four marker words, and
``fec_valid`` with every aligned word. The registers of ``fec_output`` give
the FEC port its own cycle, with the last stage beside the east edge.

Skew between the lanes' frames, measured at ``lane_data``, must stay within
125 cycles. That is 126 at the deskew's write ports once the extra stage of
lanes 1 and 3 is counted, which fills 128 entries with the marker word and
the two cycles that the aligned read takes to start. A write into a full
FIFO, or 128 words written after a lane's marker while another lane still
has none, sets that lane's sticky skew error, drops ``fec_valid`` and starts
a new alignment. The error bit is set for the lane that is late (whose
marker is missing or newest when the first FIFO fills), or, once the read
runs, for the lane written while its FIFO is full.

A new alignment begins with a restart. A realign and a skew error restart
the deskew for one core cycle, and an MBIST run restarts it for as long as
the controller owns a deskew's macros. At the end of the last restart cycle
each lane keeps the newest marker that its FIFO still holds, with its read
pointer on that marker and its fill counting the marker and every word
written after it, so that the alignment goes on as though the restart had
not happened. A lane keeps a marker that was written in the last restart
cycle or in the 127 cycles before it (in general, one that fills at most the
128 entries with the words written after it), that the aligned read has not
taken, and that was written while its deskew took words, with no word of
that lane dropped to the MBIST collar since. A lane without such a marker
waits for its next one. A restart cycle sets no skew error, and a write in
it that lands on a lane's marker only drops that marker. With every word
valid, a lane writes a frame's marker 280 core cycles after the frame's
header word enters ``lane_data``, and lanes 1 and 3 one cycle later.

.. list-table::
   :header-rows: 1

   * - cause
     - last restart cycle
     - markers kept
   * - realign
     - the cycle that ends at the 18th or 19th rising edge of ``core_clk``
       after the rising edge of ``ring_clk`` that takes the write's request
       at ``ring_in``
     - those written in it or in the 127 cycles before, which belong to the
       frames whose header word entered ``lane_data`` 262 to 389 cycles
       before the request entered ``ring_in`` (one cycle earlier on lanes 1
       and 3, and one cycle either way with the clocks' phase)
   * - skew error
     - the cycle after the write that overflowed, in which the error is set,
       so that TOP_STATUS shows it from the next cycle
     - those written in it or in the 127 cycles before. Before the read
       runs, the lane that overflowed loses its own, since the overflowing
       write lands on its marker's entry.
   * - MBIST run
     - the cycle after the controller's busy falls, in which its deskew
       enables fall (the restart begins in the cycle after they rise)
     - those of the lanes with no selected macro, in the lane or in its
       deskew, written in it or in the 127 cycles before. The selected lanes
       keep none and write again from the next cycle.

A realign that falls between the lanes' markers, with the skew within 125
cycles, therefore sets no skew error, and the next frame leaves aligned.
After an MBIST run that selects the macros of some lanes only, the other
lanes keep markers of a frame whose words the selected lanes dropped, so
skew errors are set, of the selected lanes and possibly of others, before
every lane aligns on a later frame. Clear TOP_STATUS after an MBIST run.

Note that markers carry no frame number. Simulated from a core reset with
every word valid and lane 0 or lane 3 late, the deskew gives the following.

.. list-table::
   :header-rows: 1

   * - lane late, cycles at ``lane_data``
     - TOP_STATUS at the first alignment or error
     - later alignments
     - aligned output
   * - lane 3 by up to 125, lane 0 by up to 126
     - 0x10
     - no error
     - every frame, from the first
   * - lane 3 by 126 to 128, lane 0 by 127 to 129
     - 0x08 (lane 3 late), 0x01 (lane 0 late)
     - errors of the late lane and of the others in turn, 127 to 129 cycles
       apart, so that TOP_STATUS reads 0x0F
     - none
   * - lane 3 by 129, lane 0 by 130
     - 0x08, 0x01
     - errors in turn of the late lane and of lane 1 (0x0A), or of lanes 1
       and 3 (0x0B)
     - none
   * - lane 3 by 130 to 255, lane 0 by 131 to 255
     - 0x18, 0x11 at the first aligned frame
     - no error
     - from the second frame, the late lane's frame N with frame N + 1 of
       the others

The deskew aligns the lanes where their markers reach its write ports within
126 cycles of each other. Where they do so only when counted modulo the
256-cycle frame, as with one lane late by 131 to 255 cycles and the others
together (130 where lane 3 is late), it pairs frame N of one lane with frame
N + 1 of another after one or more skew errors. Otherwise every alignment
sets skew errors and no frame is aligned. Chip integration must therefore
hold the lanes within 125 cycles.

Register ring
-------------

The ring node (``ring_node``) sits on ``ring_clk``. It answers requests to
its node number, forwards other packets unchanged after two cycles, and
reaches the core-domain registers (``lane_registers``) through a four-phase
handshake. Both sides of the handshake see the other side's reset through a
synchronizer. The protocol and the outcome of each collision are in the
interface description.

MBIST and TAP
-------------

The MBIST controller runs March C- (up w0; up r0 w1; up r1 w0; down r0 w1;
down r1 w0; up r0) over every selected macro in parallel, at the core clock.
It broadcasts a command (enable, read, write, address, data background and a
select per macro) to the lanes' collars, which register it at the lane edge
and again beside the macros, compare read data locally and keep a sticky
fail flag a macro. The 128-word deskew macros take part in addresses 0 to 127
only. The TAP (IEEE 1149.1) selects macros and starts a run through
MBIST_CTRL, and reads done and the 36 fail flags through MBIST_STATUS.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - period
     - domain
   * - ``core_clk``
     - ``core_clk``
     - 0.709 ns (10 ns in shift)
     - lanes, deskew, FEC output, MBIST, lane registers
   * - ``ring_clk``
     - ``ring_clk``
     - 8 ns, asynchronous
     - ring node
   * - ``jtag_tck``
     - ``jtag_tck``
     - 20 ns, asynchronous
     - TAP

Setup uncertainty on ``core_clk`` is 21 ps and hold uncertainty 8 ps. In
``scan_mode`` the ring domain takes ``core_clk`` through ``cpr_clock_mux``,
so the ring node is pipelined for the core period. The TAP stays on
``jtag_tck`` and off the scan chains.

Clock trees
~~~~~~~~~~~

At the top a trunk of LVT buffers runs from the clock port up the
spine to the middle of the row channel, then west and east along the channel
to a buffer between each pair of lane clock pins, so that all four lanes see
the same wire and cells. The top's own registers, latches and deskew macros
are sorted into seven groups by where they stand: the south strip, the spine
with the row channel, the north strip, the west strip and each third of the
east strip. The chains' exit lockup latches form an eighth group. Each group
has a tap at the middle of its sinks, fed from the trunk by a chain of
buffers, and a tree that the layout tool builds under the tap. The taps of
the south strip and the exit latches stand beside the clock port. A balance
step then delays each tap, or the trunk, one SLVT buffer at a time until the
mean clock arrival at the group's registers meets the lanes' registers (the
lane pin plus the lane's insertion from its timing view). The exit latches
open on the falling edge, which a buffer delays more than the rising edge,
so their group is timed from the falling edge less half a period. Each
decision takes the mean of the gaps at SS and FF.

The lane's tree is built by the layout tool from its clock pin in the
middle of the south edge. A designed lane tree, with the top's tree built
again to it, was carried to routing as an ECO on release 1.0 (release 1.1,
not made); its design and figures are in ``runs/eco-release-1.1.rst`` and
``runs/eco-top-trials.rst``, and its scripts run at commit ``cb817f4``.

Skew budget
~~~~~~~~~~~

A lane register and a top register must see the clock within about 30 ps of
each other, at SS and at FF. Each register's figure is the midpoint of its
early and late arrival in flat timing, and a latch is measured at the
falling edge less half a period. If the lanes' registers (all four lanes)
span S_lanes, the top's registers and latches span S_top, and the midpoints
of the two ranges differ by D, the worst pair is (S_lanes + S_top) / 2 + D.
The budget at each corner is:

.. list-table::
   :header-rows: 1

   * - share
     - budget
     - release 1.0, SS / FF
   * - S_lanes, all four lanes' registers
     - 18 ps
     - 38.0 / 32.5 ps
   * - S_top, the top's registers and latches
     - 24 ps
     - 63.9 / 40.9 ps
   * - D, between the ranges' midpoints
     - 6 ps
     - 4.9 / 10.8 ps
   * - worst pair
     - 27 ps, 3 ps under the target
     - 55.8 / 47.5 ps

The lane's own tree takes 14 ps of S_lanes and the trunk's two branches the
other 4. The release 1.0 figures come from the clock survey of runs lane-14
and top-34. Flat timing of runs lane-16 and top-39 puts the worst pair at
52.3 ps at SS and 56.0 ps at FF, with the lanes' mean 8.2 and 10.0 ps after
the top's, so the target stays open (``signoff/pending``).

Every crossing is a two-flop synchronizer (``cpr_sync``), a four-phase
handshake whose data is held stable while it is sampled, or a level that is
static while it is read. Each is bounded by set_max_delay of one core period.

Resets
------

``core_rst_n`` and ``ring_rst_n`` are asserted asynchronously and released
through a synchronizer in their own domain. Their registers reset
synchronously from a local registered copy, because no ASAP7 scan flop has
an asynchronous reset. Each lane gets its reset as ``rst_n``, already
synchronized and registered at the top. ``jtag_trst_n`` clears the TAP
state, the IR and MBIST_CTRL directly, with flops that have an asynchronous
clear and are kept off the scan chains. Only registers that feed back (the
accumulators, the unwrap state, the loop filter, counters and state
machines) are reset, and feed-forward datapath registers are not.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - what a reset of this domain alone does
   * - ``core_rst_n``
     - 40 ns (5 ring cycles)
     - Lanes, deskew, FEC output, MBIST and lane registers return to their
       reset state, and the lane registers to their reset values.
       ``fec_valid`` and every lane's ``out_valid`` fall within 4 core
       cycles of the assertion and stay low until new frames are released.
       Ring requests for core registers are answered with an error while
       the reset lasts, and an access in progress ends with an error. The
       ring node and its own registers are not affected.
   * - ``ring_rst_n``
     - 40 ns (5 ring cycles)
     - The ring node returns to idle, ``ring_out_valid`` falls and input
       packets are dropped. The SCRATCH register returns to 0. A core access
       in progress completes or is abandoned on the core side without a
       write. Lane configuration keeps its value and traffic goes on.
   * - ``jtag_trst_n``
     - 10 ns
     - The TAP enters Test-Logic-Reset with IDCODE selected, and MBIST_CTRL
       clears, which stops any MBIST run within 4 core cycles (interface,
       TAP). Traffic goes
       on. With no probe attached the pin is held low and TCK is stopped.

The core reset is as long as 5 ring cycles so that the ring side sees it
through its synchronizer and ends any access in progress. A ring packet is
taken from the third rising edge of ``ring_clk`` after ``ring_rst_n`` rises.
The core reset ends at the second rising edge of ``core_clk`` after
``core_rst_n`` rises, and the ring node sees that through two more
``ring_clk`` flops, so a request for a core register is served from the
second rising edge of ``ring_clk`` after that core edge (one ring edge later
where the two edges nearly coincide). An earlier one is answered with error
1. A lane input word is accepted from the first core cycle after the synchronized
reset ends (3 core cycles after ``core_rst_n`` rises), and the words before
are dropped.

Modes
-----

.. list-table::
   :header-rows: 1

   * - mode
     - clocks
     - case analysis
     - what it closes
   * - ``func``
     - core 0.709, ring 8, tck 20
     - ``scan_mode`` 0, ``scan_en`` 0, MBIST select 0
     - mission traffic
   * - ``shift``
     - core 10, tck 20
     - ``scan_mode`` 1, ``scan_en`` free
     - every chain, lockup latches, hold across levels
   * - ``capture``
     - core 0.709, tck 20
     - ``scan_mode`` 1, ``scan_en`` 0
     - at-speed launch-on-capture
   * - ``mbist``
     - core 0.709, ring 8, tck 20
     - ``scan_mode`` 0, ``scan_en`` 0, MBIST select 1
     - controller to all 36 macros at full rate
   * - ``tap``
     - core 0.709, ring 8, tck 20
     - ``scan_mode`` 0, ``scan_en`` 0
     - TAP registers and their crossings

The lane has the first four, since it sees no ring clock or TCK.

Floorplan
---------

The lanes sit in a 2x2 array about a vertical spine. Lanes 0 and 1 form the
north row and lanes 2 and 3 the south row, and lanes 0 and 2 lie west of the
spine. The north row is placed R0 and the south row MX, so that the clock
pin of every lane faces the 12 um channel between the rows.

The lane's size follows from its cells and macros. The plan estimated
74,000 cells of 0.16 um2 (11,840 um2) at 8 columns. The first synthesis at
the slow corner gave 110,721 cells at 8 columns and 87,164 at 2, about 3,900
cells a column, with 16,376 um2 and 12,547 um2 of standard cells. The
carrier recovery alone is about 73,000 cells, because its 112 full-rate
multipliers and their pipeline registers are far larger than the plan
assumed, although its cells are smaller than the plan's average. Two
columns come nearest the estimate, so ``COLUMNS`` is 2, and a lane acquires
within 8 frames. Synthesis keeps every register under its own name, equal
and constant ones too, so that sign-off can compare the netlist with the
RTL register by register, and the lane comes to 91,001 cells at 2 columns
(run lane-16): 90,995 standard cells, as sign-off counts them, and the six
frame macros. That is 23% over the estimate.

With six ``fakeram_256x64`` of 16.72 x 42.0 um (4,213 um2) and 58%
utilization, the lane at 2 columns needs (12,547 + 4,213) / 0.58 = 28,900
um2. The height stays 136 um for any ``COLUMNS``, because the top's wires
that cross the lane do not shrink with it, so the lane is about 221 x 136
um, near the plan's 204 x 136 um at 3:2. The width froze with the RTL at
220.752 um, the width that the synthesized area gave at 58% on a 0.432 um
step, and the flow keeps it while later synthesis stays within 1% of that
utilization (0.581 in run lane-16). Beyond that the outline step stops, so
that a change of the lane's width is a decision of its own, since the top's
floorplan and routing are built on it.

.. list-table::
   :header-rows: 1

   * - region
     - width x height
     - contents
   * - lane
     - about 221 x 136 um
     - one ``cpr_lane`` at 2 columns
   * - spine
     - 68 x 284 um
     - the top's logic and the 12 deskew macros, each column 12 um from its lanes
   * - channel between the rows
     - 12 um
     - the clock trunk to the four lane clock pins, part of ``fec_data``
   * - port strips
     - 8 um at the west and south edges, 24 um at the east edge
     - port buffers, and in the east strip the last stage of ``fec_output``
   * - die
     - about 541 x 300 um
     - 2 x 221 + 68 + 8 + 24 wide, 2 x 136 + 12 + 2 x 8 high

Inside a lane the estimators and the derotator fill the west half, the
correlator columns the centre, and the two banks lie along the north and
south edges of the east half, three macros side by side. The macros' pins
are all on their west edge (M4), so each faces a channel wide enough for the
hold buffers that their 50 ps of hold needs. The release logic and the
output registers lie between the banks at the east edge.

In the spine the deskew macros of lanes 0 and 2 stand in a column on its
west side (R0, pins west) and those of lanes 1 and 3 on its east side (MY,
pins east), each next to where its lane's outputs arrive. Their pins are
24 nm squares every third M4 track, and a column stands where no M5 track
crosses its pins, because the router could not reach pins under an M5
track without breaking the spacing to the macro's M4 rails. Each column
keeps 12 um to its lanes, for its pins and for every wire into the lanes'
near edge. The MBIST controller, TAP, ring node and reset logic sit at the
south end, next to their pins.

The east strip is 24 um wide. It holds the last stage of ``fec_output`` and
each FEC port's inverter and buffer, which join that stage's placement
group. At 8 um they spilled into the mouth of the row channel, and at 16 um
the router still left markers where the channel's wires turn into the
strip.

Lanes route M1 to M6 and the top routes to M7. M8 and M9 carry power only.
M6 has 2,125 tracks over the lane's 136 um. A lane keeps one third of them
(708) free in at least four bands spread over its height, for the top's
wires that cross it. The top fills at most 70% of the band tracks over any
lane, about 500 wires. The inputs of lanes 1 and 3 (450 wires) cross lanes 0
and 2. Over lanes 1 and 3 run their own ``out_*`` back to the spine (194
each) and the FEC outputs of their row, less about 200 bits of ``fec_data``
that run through the channel between the rows, where the top can place
repeaters. The low-rate outputs of lanes 1 and 3 (``stat_*``,
``mbist_fail``, ``scan_out``) come down the east strip.

The top cannot buffer over a lane, so each crossing is about 214 um of
unbuffered M6 (about 2.6 kOhm and 39 fF) between a strong driver and a
register. Its budget is driver and wire together, 150 to 200 ps at SS, so
every crossing starts at a flop and a BUFx4 or larger, or at a port buffer
of that size. The plan loaded the lane's ``out_*`` with 45 fF for a lane of
204 um, and the lane's constraints scale that to 50 fF for 214 um.

Timing budget
-------------

A register path at SS has 709 - 21 = 688 ps. Less about 5% of OCV on the
data and unshared clock path, and clock to output and setup, about 570 ps
of logic and wire remain. The lane inputs have 709 - 21 - 355 = 333 ps from
the west port to the first register.

The FEC outputs are launched by the last stage of ``fec_output``, placed
beside the east edge, and have 709 - 21 - 284 = 404 ps to the port for clock
insertion, clock to output (about 50 ps) and the port buffer (about 30 ps).
The lane crossing to the spine has its own cycle.

The lane is hardened once for four places, so its own constraints give the
top 70% of the period at every lane port (0.50 ns of input and output
delay), which leaves about 190 ps inside the lane. Every lane port is
registered within about 25 um of its pin. The top's clock tree matches the
lanes' insertion delay at their registers, so that skew between a lane
register and a top register stays within about 30 ps.

Power
-----

The lane's grid is M1 and M2 rails with M5 and M6 straps, and its supply
pins are the M6 straps outside the reserved bands. Across the bands only
the M5 straps carry the current, so they are 0.216 um wide at a 3.6 um
pitch; at the platform's 0.12 um and 5.4 um the lane dropped 1.38%, most
in the bands. The lane's M4 to M5 vias onto its frame macros' supply pins
have a 72 nm landing with one cut, because the generated 96 nm landing is
an even multiple of the M4 width, which the deck forbids where the macro
itself is not drawn (M4.W.3 in the top's GDS).

Static drop is linear in current, so the limit of 3% at 1.25 times
acquisition power is 2.4% at the acquisition workload's power. The two
levels' drops add, and the limit is shared as 1.6% for the top and 0.8% for
the lane. The acquisition workload runs every column on random symbols, and
the macros are taken at 3.5 mW for each 256x64 and 2 mW for each 128x64.
Sign-off adds those figures to the power that the macros' Liberty gives at
the workload, so each deskew register file counts 9.7 mW (7.7 + 2.0).

Top grid
~~~~~~~~

The top's budget is 1.6% of 0.7 V, 11.2 mV, from a bump to a lane's supply
pin or a cell of the top. Sign-off feeds each net at points on M9 under its
bumps, and injects a hard block's current at the centre of each of its
supply pin shapes. The currents at the acquisition workload (run top-09)
are the following.

.. list-table::
   :header-rows: 1

   * - load
     - power
     - current on each rail
   * - one lane
     - 146.7 mW
     - 0.210 A
   * - twelve deskew register files
     - 12 x 9.7 mW
     - 0.167 A, in two columns of the spine
   * - the top's cells
     - about 25 mW
     - 0.036 A
   * - die
     - 0.729 W
     - 1.04 A

Bumps stand on a 50 um pitch and alternate VDD and VSS from bump to bump in
both directions, so each net has 33 bumps at 31.5 mA each, and every point
of the die lies within 50 um of a bump of each net. The resistances are the
kit's as sign-off takes them: 0.401 ohm a square on M7, M8 and M9, 0.38 on
M6 and 0.463 on M5, and 8.2 ohm a cut of V6 and V7, 6.3 of V8 and 11.8 of V4
and V5.

The budget falls into three parts.

.. list-table::
   :header-rows: 1

   * - part
     - budget
     - design
   * - spreading from a bump in M9 and M8
     - 7 mV
     - straps of 1.984 um at 1.141 um spacing, pairs every 6.25 um on both
       layers, 31.7% of each layer a net; V8 arrays at a 0.114 um cut pitch
   * - M8 down to a lane pin
     - 1 mV
     - M7 straps of 0.544 um at a 5.4 um pair pitch, and M7 straps at
       10.8 um aligned to each lane, with 2 x 3 cuts of V6 onto its pins
   * - M8 down to a cell or a register file
     - 3 mV
     - M7 as above, M6 straps of 0.288 um at 2.7 um and M5 straps of
       0.216 um at 5.4 um
   * - margin
     - 0.2 mV
     -

The spreading follows from the sheet that a net sees, 0.401 / 0.317 = 1.26
ohm a square in each direction, and the area that a bump feeds, a diamond
of 5,000 um2 (a circle of 40 um radius) fed over its 16 um footprint (about
9 um): 31.5 mA x 1.26 / 2 pi x (ln(40 / 9) - 1/2) = 6.1 mV, more where the
register files draw 10 W/mm2. The 6.25 um pitch divides the bump pitch, and
the M9 straps stand 1.5625 um off the bump centres, so that every bump
covers three straps of its own net, each fed at eight points along its
16 um under the footprint. The earlier meshes, 1.6 um straps every 50 um on
M8 and every 100 um on M9 (6% and 3% of the layers), left a sheet of 6 and
12 ohm a square and read 38% and 69% (run top-09), most of it along M9.

A lane's current enters its 20 M6 straps of each net. Given as one pin shape
a strap, the analysis put a strap's whole 10.5 mA at its middle, and the
drop along 0.288 um of M6 (1.3 ohm a micron) from the nearest V6 read about
45 mV. The lane's view therefore gives each strap as segments of 10.8 um,
each centred on a crossing with the top's lane-aligned M7 strap of its net,
where the lane's cells draw the current in fact, so that 0.5 mA enters at
each crossing through six cuts (1.4 ohm, 0.7 mV).

Placed trials with sign-off's resistances and powers read the following
worst drops (the runs are recorded in runs/try-top-grid.rst).

.. list-table::
   :header-rows: 1

   * - grid
     - VDD
     - VSS
   * - meshes of run top-09
     - 38.1%
     - 68.8%
   * - dense M8 and M9
     - 7.5%
     - 5.6%
   * - and lane pins as segments
     - 3.1%
     - 3.7%
   * - and M6 at 2.7 um, M7 at 5.4 um
     - 1.87%
     - 2.38%
   * - and bumps alternating in both directions, three straps a bump
     - 1.77%
     - 1.96%
   * - and M5 at 0.216 um
     - 1.55%
     - 1.58%

In the last trial the lanes' pins see about 4.5 mV and the top's cells
under 9 mV; the register files are the worst places, since each column of
six draws 83 mA from a strip 9 um wide.

Test
----

There are 32 scan chains. Chain i runs from ``scan_in[i]`` through a top
segment, a lockup latch, segment i mod 8 of lane i / 8, and a second lockup
latch to ``scan_out[i]``. Both latches of a chain are in the top, so the
lane's segments are plain flops and the lane's shift budget needs no
falling-edge allowance. The first stands beside the lane's scan input. The
second stands beside the chain's ``scan_out`` port, because it opens on the
falling edge, and beside the lane it would leave half the shift period for
the wire to the south edge, where the port's budget takes 45% of it. A lockup latch also stands
wherever a top segment passes between clock trees, such as from ring flops
to core flops in ``scan_mode``. Chains are stitched by location after global
placement. The lane's eight segments are equal within one flop, and so are
the top's 32, so the longest chain is within 2% of the shortest. Clock gates
are ``ICGx*`` with their test enable on ``scan_en``; at 2 columns the lane
has none. ``scan_en`` reaches every scan flop through a buffer tree that the
layout builds at each level. Capture is launch-on-capture at the core clock
with ``scan_en`` low. Every mode but ``shift`` holds ``scan_en`` at 0, so no
value on a chain is sampled there, and the chains' links, lockup latches
and ports are held to 14 core periods, the shift period, by a maximum delay.
The shift bench asserts that ``scan_en`` is never high at a faster clock. The TAP's flops,
which have an asynchronous clear, and the reset synchronizers stay off the
chains.
