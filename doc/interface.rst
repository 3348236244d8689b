igil-CPR interface
==================

This is what you see at the ports and registers of ``cpr_top`` and of the
lane partition ``cpr_lane``. The function behind the data ports is in the
specification. Every input is sampled and every output launched on the
rising edge of the clock in its row, except ``jtag_tdo`` and
``jtag_tdo_enable``, which are launched on the falling edge of TCK.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - port
     - width
     - direction
     - clock
     - edge
     - function
   * - ``core_clk``
     - 1
     - in
     -
     - south
     - core clock, 1.41 GHz (100 MHz in scan shift)
   * - ``core_rst_n``
     - 1
     - in
     - async
     - south
     - core reset, active low
   * - ``lane_data``
     - 896
     - in
     - core
     - west
     - lane i in bits ``224*i +: 224``, symbol order as in the specification
   * - ``lane_valid``
     - 4
     - in
     - core
     - west
     - bit i qualifies lane i's word
   * - ``fec_data``
     - 768
     - out
     - core
     - east
     - lane i's aligned word in bits ``192*i +: 192``
   * - ``fec_valid``
     - 1
     - out
     - core
     - east
     - ``fec_data`` holds four aligned words
   * - ``fec_frame``
     - 1
     - out
     - core
     - east
     - the words are word 0 of a frame on every lane
   * - ``ring_clk``
     - 1
     - in
     -
     - south
     - register ring clock, 125 MHz
   * - ``ring_rst_n``
     - 1
     - in
     - async
     - south
     - ring reset, active low
   * - ``ring_in_valid``
     - 1
     - in
     - ring
     - south
     - a packet is on ``ring_in_data``
   * - ``ring_in_data``
     - 48
     - in
     - ring
     - south
     - packet from the previous node
   * - ``ring_out_valid``
     - 1
     - out
     - ring
     - south
     - a packet is on ``ring_out_data``
   * - ``ring_out_data``
     - 48
     - out
     - ring
     - south
     - packet to the next node
   * - ``jtag_tck``
     - 1
     - in
     -
     - south
     - test clock, 50 MHz
   * - ``jtag_trst_n``
     - 1
     - in
     - async
     - south
     - test reset, active low
   * - ``jtag_tms``
     - 1
     - in
     - tck
     - south
     - test mode select
   * - ``jtag_tdi``
     - 1
     - in
     - tck
     - south
     - test data in
   * - ``jtag_tdo``
     - 1
     - out
     - tck
     - south
     - test data out, launched on the falling edge, 0 outside Shift-IR and
       Shift-DR
   * - ``jtag_tdo_enable``
     - 1
     - out
     - tck
     - south
     - high while ``jtag_tdo`` carries shifted data (Shift-IR and
       Shift-DR), launched with it on the falling edge, to enable the TDO
       pad's driver
   * - ``scan_mode``
     - 1
     - in
     - static
     - south
     - scan test mode
   * - ``scan_en``
     - 1
     - in
     - core
     - south
     - scan shift enable
   * - ``scan_in``
     - 32
     - in
     - core
     - south
     - chain inputs
   * - ``scan_out``
     - 32
     - out
     - core
     - south
     - chain outputs

Lane ports
----------

Inputs lie on the west edge and outputs on the east edge, except
``core_clk`` at the middle of the south edge. Every lane port is registered
inside the lane.

.. list-table::
   :header-rows: 1

   * - port
     - width
     - direction
     - function
   * - ``core_clk``
     - 1
     - in
     - core clock
   * - ``rst_n``
     - 1
     - in
     - synchronous reset, active low, already synchronized; the lane takes
       the word sampled in the first cycle in which ``rst_n`` is high
   * - ``in_data``
     - 224
     - in
     - 16 symbols of 7-bit I and Q
   * - ``in_valid``
     - 1
     - in
     - ``in_data`` holds a word
   * - ``out_data``
     - 192
     - out
     - 16 released symbols of 6-bit I and Q
   * - ``out_valid``
     - 1
     - out
     - ``out_data`` holds a released word
   * - ``out_frame``
     - 1
     - out
     - word 0 of a released frame
   * - ``cfg_threshold``
     - 8
     - in
     - score that detects a header (0 to 128)
   * - ``cfg_miss_limit``
     - 3
     - in
     - misses in a row that end lock (0 counts as 1)
   * - ``cfg_hold``
     - 1
     - in
     - hold acquisition and release no new frame
   * - ``stat_locked``
     - 1
     - out
     - the lane is locked
   * - ``stat_hypothesis``
     - 4
     - out
     - hypothesis 4m + k of the last detection
   * - ``stat_offset``
     - 3
     - out
     - header offset o of the last detection
   * - ``stat_rotation``
     - 2
     - out
     - k' of the last header hit in lock
   * - ``stat_loss_count``
     - 8
     - out
     - losses of lock, saturating
   * - ``stat_frequency``
     - 16
     - out
     - the increment f_eff of the phase accumulator
   * - ``mbist_enable``
     - 1
     - in
     - the collar owns the frame buffer
   * - ``mbist_read``
     - 1
     - in
     - read and compare at ``mbist_address``
   * - ``mbist_write``
     - 1
     - in
     - write the background at ``mbist_address``
   * - ``mbist_address``
     - 8
     - in
     - word address in each macro
   * - ``mbist_background``
     - 1
     - in
     - data background, every bit of the word
   * - ``mbist_select``
     - 6
     - in
     - macros under test, bit b for macro b
   * - ``mbist_clear``
     - 1
     - in
     - clear the fail flags
   * - ``mbist_fail``
     - 6
     - out
     - sticky fail flag of each macro
   * - ``scan_en``
     - 1
     - in
     - scan shift enable, also the clock gates' test enable
   * - ``scan_in``
     - 8
     - in
     - segment inputs
   * - ``scan_out``
     - 8
     - out
     - segment outputs

Macro b of a lane (0 to 5) holds bits ``64*(b mod 3) +: 64`` of the words
of bank ``b / 3``. Bank 0 holds ring words 0 to 255 and bank 1 words 256 to
511.

A lane command from the MBIST controller acts 2 core cycles after it enters
the lane, since the collar registers it at the edge and beside the macros.
A read's compare result reaches ``mbist_fail`` 3 cycles after that.
``mbist_clear`` acts like a read command: it erases the results of reads
that entered before it, and keeps that of a read that enters with it.

While ``mbist_enable`` is high the lane drops its input words, holds its
datapath, acquisition and release in their reset state, so that every
``stat_*`` output reads its reset value, and keeps ``out_valid`` low.
Once it falls the lane starts acquisition again from word 0, as after reset,
and takes the word sampled at the third rising edge of ``core_clk`` after
the fall.

Register ring
-------------

The ring carries one packet a ``ring_clk`` cycle while ``ring_*_valid`` is
high.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 47
     - response
     - 0 for a request, 1 for a response
   * - 46
     - write
     - 1 for a write, 0 for a read
   * - 45
     - error
     - set in a response whose access failed
   * - 44
     - reserved
     - 0, forwarded as it is
   * - 43:40
     - node
     - node number; igil-CPR is node 1
   * - 39:32
     - address
     - register address
   * - 31:0
     - data
     - write data in a request, read data (or the write data) in a response

A packet that is a response, or a request for another node, leaves on
``ring_out_*`` exactly two cycles after it came in, unchanged. A request for
node 1 is answered as follows:

* A register of the ring domain (ID, SCRATCH) or an unmapped address is
  answered in place: the response leaves two cycles after the request, in
  its slot. An unmapped address gets error 1.
* A register of the core domain is taken off the ring (its slot leaves
  empty) and reached through the handshake. Its response leaves in the first
  empty output slot after the access completes, about 6 ring cycles later.
* A request for a core register while another core access is under way, or
  while the core domain is in reset, is answered in place with error 1 and
  has no effect. A core access is under way until the end of the ring cycle
  in which its response leaves.
* A core access that a core reset interrupts ends with a response with
  error 1. Its write may or may not have taken place before the reset, and
  the reset sets the register to its reset value anyway.

The ring master keeps one request of its own outstanding at a time. Writes
to read-only bits are ignored without an error. Bits without a field read 0
and ignore writes.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - domain
     - access
     - reset
     - bits
   * - 0x00
     - ID
     - ring
     - RO
     - 0x43505231
     - identification
   * - 0x01
     - SCRATCH
     - ring
     - RW
     - 0
     - free for software
   * - 0x04
     - TOP_STATUS
     - core
     - RO, W1C
     - 0
     - [3:0] sticky skew error of lane i (write 1 to clear), [4] aligned
   * - 0x05
     - TOP_CONTROL
     - core
     - RW
     - 0
     - [0] realign: writing 1 starts a new alignment, reads 0
   * - 0x10 + 4i
     - LANE_CONFIG i
     - core
     - RW
     - 0x00000270
     - [7:0] threshold (112), [10:8] miss limit (2), [16] hold
   * - 0x11 + 4i
     - LANE_STATUS i
     - core
     - RO
     - 0
     - [0] locked, [7:4] hypothesis, [10:8] offset, [13:12] rotation,
       [23:16] loss count
   * - 0x12 + 4i
     - LANE_FREQUENCY i
     - core
     - RO
     - 0
     - [15:0] the lane's increment f_eff

Where requests meet
~~~~~~~~~~~~~~~~~~~

* A ring write to LANE_CONFIG and the lane's use of it: every bit of the new
  value reaches the lane in the same core cycle, a few cycles after the
  write's handshake. Until then the lane uses the old value, and the order
  against traffic is free.
* A ring read of LANE_STATUS samples the status in one core cycle, so its
  fields belong together. Which word it samples is free.
* A skew error set in the same cycle as a write of 1 to its bit stays set.
* A realign write during an alignment starts it again from the next
  markers.
* A core reset against a ring access: as in the list above.
* MBIST against traffic: the lanes whose macros are selected drop traffic
  as stated under Lane ports, and the deskew of a lane with a selected
  macro drops its words. The other lanes run on.

TAP
---

The TAP follows IEEE 1149.1 with a 4-bit instruction register. Capture-IR
loads 0001. IDCODE is selected in Test-Logic-Reset, so the first Shift-DR
after ``jtag_trst_n`` or five TMS ones reads it. There is no boundary-scan
register.

.. list-table::
   :header-rows: 1

   * - instruction
     - code
     - data register
     - length
   * - IDCODE
     - 0001
     - IDCODE, 0x1C9A7001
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
     - 1111, and every other code
     - BYPASS
     - 1

Data registers shift in at ``jtag_tdi``, sampled on the rising edge of TCK,
and out at ``jtag_tdo``, launched on the falling edge, least significant
bit first. ``jtag_tdo_enable`` rises on the falling edge in Shift-IR or
Shift-DR and falls on the falling edge in Exit1-IR or Exit1-DR. MBIST_CTRL
is captured with its present value and updated on the falling edge of TCK
in Update-DR. The instruction is updated on the falling edge in Update-IR,
and IDCODE is selected on each falling edge in Test-Logic-Reset. TCK may
stop low in any state, and an update has then already taken effect.
MBIST_STATUS is captured in Capture-DR and ignores Update-DR.

Macro select and fail bit 6i + b is macro b of lane i, and bit 24 + 3i + b
is deskew macro b of lane i (bits ``64*b +: 64`` of lane i's words). A run
tests the macros selected when it starts.

A run starts when the start bit rises in Update-DR. The controller then
clears the fail flags, sets busy, runs March C- on the selected macros and
sets done when it ends (about 2,600 core cycles). Done stays set until the
next start. Writing start 0 during a run stops it, and so does
``jtag_trst_n``. Test-Logic-Reset reached with TMS alone selects IDCODE but
keeps MBIST_CTRL, which only ``jtag_trst_n`` and Update-DR change. A run
starts only on a rising start bit, so a start that is still set when a core
reset ends starts no new run. The clear at the start of a run clears every
fail flag, selected or not.

The core takes MBIST_CTRL through two-flop synchronizers. Each step below
is counted in rising edges of ``core_clk`` after the falling edge of TCK in
the Update-DR that writes start, and can come one edge later where a
synchronizer's first stage resolves late. A fall of ``jtag_trst_n`` during a
run acts as start 0, counted from that fall. The word counts hold at the lane ports; at ``lane_data`` lanes 1 and 3
take the word sampled one edge earlier, because of their extra input
register.

.. list-table::
   :header-rows: 1

   * - write
     - edge
     - what changes
   * - start rises
     - 4th
     - busy rises
   * - start rises
     - 6th
     - the deskew of each lane with a selected macro drops its words from
       the next edge, and the alignment restarts
   * - start rises
     - 8th
     - each lane with a selected macro holds its datapath and drops its
       input words from the next edge
   * - start falls during a run
     - 4th
     - busy falls, and the deskews take words again from the next edge
   * - start falls during a run
     - 7th
     - the lanes take the word sampled at this edge and those after it
   * - the run ends by itself
     - 2,598th
     - busy falls
   * - the run ends by itself
     - 2,599th
     - the deskews take words again from the next edge
   * - the run ends by itself
     - 2,602nd
     - the lanes take the word sampled at this edge and those after it

In a response, a read that failed carries data 0, and a write carries its
write data.
