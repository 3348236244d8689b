Integration notes
=================

These notes are for you if you place ``cpr_top`` in a chip. The top is a
hard block of 541.504 x 300 um (run top-39) with its signal pins on the
west, east and south edges and its supply pins on M9. The ports and
registers are in the interface description, and the function behind them in
the specification.

Clocks
------

The three clocks enter on the south edge at the foot of the spine, where
the top's abstract gives their pins. ``ring_clk`` and ``jtag_tck`` are
asynchronous to ``core_clk`` and to each other.

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - at the port (run top-39)
     - insertion at SS, TT and FF
   * - ``core_clk``
     - 709 ps (1.41 GHz) in ``func``, ``capture``, ``mbist`` and ``tap``,
       10 ns (100 MHz) in ``shift``
     - the first buffer of the clock trunk (``BUFx16f``) and the balance
       buffers (SLVT ``BUFx2``) ahead of the taps of the south group and
       the exit latches
     - 465.7, 357.2 and 296.5 ps
   * - ``ring_clk``
     - 8 ns (125 MHz) in ``func``, ``mbist`` and ``tap``, held at 0 in
       ``shift`` and ``capture``
     - a port buffer (``BUFx4f``) ahead of the ring node's clock mux
     - 142.3, 101.2 and 78.1 ps
   * - ``jtag_tck``
     - 20 ns (50 MHz) in every mode
     - the root buffer of the TCK tree (``BUFx8``)
     - 299.2, 231.0 and 192.2 ps

The insertion is the mean clock arrival at the top's port registers,
measured from the pin, as the clock items of the sign-off run of top-39
report it in ``func``. The port budgets below count from that arrival, so a register of
yours that talks to a port of the top should see its clock edge at the same
time as the top's registers.

The ``core_clk`` trunk is a chain of fixed buffers from the port up the
spine to the middle of the row channel, and from there west and east to a
buffer between each pair of lane clock pins, so that the four lanes see the
same wire and cells. The top's own registers, latches and deskew macros
hang from eight taps off the trunk (south strip, spine with the channel,
north strip, west strip, each third of the east strip, and the chains' exit
lockup latches). The exit latches open on the falling edge, which a chain
of balance buffers delays more than the rising edge, so their tap stands
beside the port and the balance step times them from the falling edge,
less half the period. The west and east taps are fed by chains of buffers,
60 um a stage. A balance step
delays the taps, the trunk or both lane leaves until the mean arrival at
each group meets that at the lanes' registers, which is the lane's pin plus
the lane's own insertion from its timing view. Each decision is taken on
the mean of the gaps at SS and FF, and each group aims 8 ps ahead of the
lanes, because routing makes the top's registers about that much later
against the lanes than the placed estimate. In ``scan_mode`` the ring node takes ``core_clk`` through the
clock mux, so ``shift`` and ``capture`` have no ring clock.

Sign-off holds the registers on port paths within 5% of the period of the
mean, which is 35.45 ps for ``core_clk``. In the sign-off run of top-39
those of ``core_clk`` lie within 24.1 ps of the mean at SS, 15.5 ps at TT
and 28.1 ps at FF in every mode. Those of ``ring_clk`` and ``jtag_tck`` lie
within 8 ps of theirs.

Resets
------

Hold each reset low for at least its minimum length while its clock runs.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - released
   * - ``core_rst_n``
     - 40 ns (5 ring cycles)
     - through a synchronizer on ``core_clk``
   * - ``ring_rst_n``
     - 40 ns (5 ring cycles)
     - through a synchronizer on ``ring_clk``
   * - ``jtag_trst_n``
     - 10 ns
     - directly, at the TAP's clear pins

``core_rst_n`` and ``ring_rst_n`` are asserted asynchronously and released
through their synchronizers, so you can change them at any time.
``core_rst_n`` needs ``ring_clk`` running too, because the ring side must see
it to end an access in progress. A lane word is accepted from 3 core cycles
after ``core_rst_n`` rises, and words before are dropped.

``jtag_trst_n`` has the budget of the other JTAG inputs, so release it as
you would change ``jtag_tms``. With no probe attached, tie ``jtag_trst_n``
low and stop TCK. MBIST then stays off.

Port budgets
------------

The top's constraints give each port group a share of the clock period
outside the top, as its input or output delay. That share is yours, for
your own register's clock to output or setup and the wiring to the pin, and
the top keeps the rest. Your share counts from the mean clock arrival at the
top's registers (see Clocks).

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - ``func``, ``mbist`` and ``tap``
     - ``capture``
     - ``shift``
   * - ``lane_data``, ``lane_valid`` (in)
     - west
     - 355 ps (50%)
     - 355 ps (50%)
     - 5 ns (50%)
   * - ``fec_data``, ``fec_valid``, ``fec_frame`` (out)
     - east
     - 284 ps (40%)
     - 284 ps (40%)
     - 4 ns (40%)
   * - ``ring_in_valid``, ``ring_in_data`` (in)
     - south
     - 3.6 ns of ``ring_clk`` (45%)
     - 355 ps of ``core_clk`` (50%)
     - 5 ns of ``core_clk`` (50%)
   * - ``ring_out_valid``, ``ring_out_data`` (out)
     - south
     - 3.6 ns of ``ring_clk`` (45%)
     - 284 ps of ``core_clk`` (40%)
     - 4 ns of ``core_clk`` (40%)
   * - ``jtag_tms``, ``jtag_tdi``, ``jtag_trst_n`` (in), ``jtag_tdo``,
       ``jtag_tdo_enable`` (out)
     - south
     - 9 ns of ``jtag_tck`` (45%)
     - 9 ns (45%)
     - 9 ns (45%)
   * - ``scan_in``, ``scan_en``, ``scan_mode`` (in), ``scan_out`` (out)
     - south
     - 319 ps (45%), nothing sampled
     - 319 ps (45%), nothing sampled
     - 4.5 ns (45%)

The top keeps the rest of the period, less 21 ps of setup uncertainty on
every clock. At 709 ps that is 333 ps from a lane input to its first
register and 404 ps from the clock edge at the last FEC stage to the port.
The scan ports carry nothing that is sampled outside ``shift``, because
``scan_en`` is held at 0 there and ``scan_out`` is held to 14 core periods.
The minimum delay is 0 at every port, so the top's hold timing assumes that
your inputs change no earlier than the clock edge at its registers and that
your registers need no hold time after it.

The JTAG budgets count from the rising edge of TCK. ``jtag_tdo`` and
``jtag_tdo_enable`` leave flops on the falling edge, so the top keeps 1 ns
after that edge, and you receive both valid 11 ns after the rising edge and
held until 10 ns after the next one, as IEEE 1149.1 expects of a TDO that a
receiver samples on the rising edge. The same 9 ns of ``jtag_trst_n`` leave
its release 1 ns before the falling edge at the TAP's flops on that edge.
Drive the chip's TDO pad from ``jtag_tdo`` through a tri-state driver whose
enable is ``jtag_tdo_enable``. The pad then drives only in Shift-IR and
Shift-DR, and is high impedance in every other state, after
``jtag_trst_n`` and while no probe is attached.

The constraints drive every input from a ``BUFx2_ASAP7_75t_R`` and load
every output with 5 fF. Drive the inputs at least as strongly and keep each
output's load at 5 fF or less, or time the boundary again with your own
drivers and loads. Every port meets a port buffer inside the top (run
top-39).

Lane inputs
-----------

Drive each lane's word and valid from a register. The four lanes may have
different valid patterns. The skew between the lanes' frames at
``lane_data`` must stay within 125 core cycles (design review, R15). Beyond
that the deskew sets the late lane's sticky skew error in TOP_STATUS, drops
``fec_valid`` and starts a new alignment. Markers carry no frame number,
so wider skew can block the alignment or pair frames of different numbers
without a further error (specification, Top function). Equalizer latency
differences must therefore be bounded by design.

Latency
-------

A lane releases a frame 257 words after its header word entered, plus the
lane's fixed pipeline, and only while words keep coming in: the last frame
stays in the buffer until 257 more words have arrived. The deskew and the
FEC output add their own fixed cycles. In lock with no gaps, ``fec_valid``
is high every cycle, which is 64 symbols a cycle.

Acquisition
-----------

The lanes are hardened at 2 columns. A lane then tests 2 hypotheses a frame
and locks within 8 frames once its estimators have settled. It releases a
frame only if the frame's header starts at word 800 or later, counted from
reset or from the end of an MBIST run of its frame macros, because its
estimators need that long to settle at the edge of their frequency range
(specification, Release). A lock on an earlier header releases from the
first header at word 800 or later. At a large frequency offset a header
before word 800 can score below the threshold, so count the 8 windows of
the hypothesis schedule from window 4, the first that starts after word
800. With a word on every cycle at 1.41 GHz, the first released frame
leaves the lane no later than the table shows. Add the fixed pipeline of
the lane, the deskew and the FEC output.

.. list-table::
   :header-rows: 1

   * - columns
     - latest window of the lock
     - latest header of the first released frame
     - its word 0 leaves with input word
     - its last word leaves with input word
   * - 2
     - 11
     - 3,067
     - 3,324 (2.36 us)
     - 3,579 (2.54 us)
   * - 8
     - 5
     - 1,531
     - 1,788 (1.27 us)
     - 2,043 (1.45 us)

Set the detection threshold
through LANE_CONFIG (default 112 of 128 bits) and the number of missed
headers that ends lock (default 2).

Bumps and supply
----------------

The top's grid is designed for a bump array that you provide. The bumps
have a 16 um footprint on a 50 um pitch, centred at (25 + 50i, 25 + 50j) um
from the die's south-west corner, with VSS where i + j is even and VDD where
it is odd. The nets therefore alternate from bump to bump in both
directions, and each net has 33 bumps. Sign-off feeds each net at eight
points along every strap under a bump's footprint, so the drop in your
package and bumps lies outside the budgets below.

.. list-table::
   :header-rows: 1

   * - layer
     - grid
     - in the abstract
   * - M9
     - straps of 1.984 um running north to south, VDD and VSS in pairs
       every 6.25 um, 1.141 um apart, 1.5625 um off each bump's centre, so
       that every bump covers three straps of its own net
     - the supply pins
   * - M8
     - the same straps running east to west
     - blocked where the straps run
   * - M7 to M5
     - straps down to the lanes' M6 supply pins, the top's cells and the
       deskew register files
     - blocked

The supply is 0.7 V. The specification's limit is 3% of static drop at
1.25 times acquisition power, which is 2.4% at the acquisition workload
because the drop is linear in current. The two levels' drops add, and the
limit is shared as follows.

.. list-table::
   :header-rows: 1

   * - part
     - budget at the workload
     - measured
   * - the top, from a bump to a lane's supply pin or a cell of the top
     - 1.6% (11.2 mV)
     - 1.533% (VDD) and 1.537% (VSS), run top-39
   * - each lane, from its supply pins to its cells
     - 0.8% (5.6 mV)
     - 0.592% (VDD) and 0.475% (VSS), run lane-16

The acquisition workload runs every correlator column on random symbols.
The currents below are at TT in ``func``.

.. list-table::
   :header-rows: 1

   * - load
     - power
     - current on each rail
     - run
   * - one lane
     - 144.4 mW
     - 0.206 A
     - sign-off of run lane-16
   * - twelve deskew register files
     - 12 x 7.7 mW
     - 0.132 A
     - sign-off of run top-39
   * - the top's own cells
     - about 26 mW
     - 0.037 A
     - sign-off of run top-39
   * - die
     - 720.2 mW, about 0.72 W
     - about 1.03 A, 31 mA a bump
     - sign-off of run top-39

The specification's grid design used the 146.7 mW of run lane-13's
sign-off for a lane. At 1.25 times the workload the die of run top-39
draws about 1.29 A on each rail.

Routing over the top
--------------------

The top routes its signals on M1 to M7 and keeps M8 and M9 for its supply.
Its abstract blocks every layer up to M7 over the outline, drawn back from
the edges that carry pins on that layer by the pins' depth and 0.2 um, so
that your router can reach them. M8 is blocked only where the top's own
straps run, and your wiring can pass between them. Connect your supply to
the VDD and VSS pins on M9.

Inside the top, the wires that cross a lane run on unbuffered M6 in four
bands that the lane keeps free, each of 177 tracks (708 of the lane's 2,125
M6 tracks), centred at one, three, five and seven eighths of the lane's
height. The top fills at most 70% of the band tracks over any lane, about
500 wires. These bands lie under the top's M6 keep-out and are not open to
your routing. In run top-34 the fullest band reads 0.66 of its tracks at
its fullest place, and the top's grid keeps its M6 straps off the bands.

Test
----

``scan_mode`` selects the test clock for the ring domain and must be static
in each test mode. Change it only while ``core_clk`` and ``ring_clk`` are
both stopped low. ``scan_en`` is the shift enable. At 2 columns the netlists
hold no clock gates, so ``scan_en`` enables nothing else. Shift at 100 MHz,
the period at which ``shift`` is timed.

Chain i runs from ``scan_in[i]`` through a segment of the top's flops, an
entry lockup latch, segment i mod 8 of lane i / 8, and an exit lockup latch
to ``scan_out[i]``. Chains that pass from ring flops to core flops in their
top segment have a third latch at that change (six chains in run top-39).
The scan pins lie on the south edge, west of the spine for the chains of
lanes 0 and 2 and east of it for those of lanes 1 and 3. The test mode
description gives the shift and capture sequence and the chains one by one.

MBIST is run through the TAP: write MBIST_CTRL with the macro select and
start 1, poll MBIST_STATUS until done, and read the 36 fail flags. The lanes
and deskew buffers under test drop traffic during the run.

Hand-off views
--------------

``make handoff`` gathers the views that you need of both levels into
``build/handoff`` and reads each one back with the tool that takes it. It
works from the routed databases and never runs a layout stage itself, so run
``finish-lane``, ``abstract-lane`` and ``finish-top`` first. If a database or
final file is missing, it stops and names the file. Give the run a name, as
in ``make handoff HANDOFF_RUN=top-39``. ``HANDOFF_LANE_BUILD``,
``HANDOFF_TOP_BUILD``, ``HANDOFF_LANE_ODB``, ``HANDOFF_TOP_ODB`` and
``HANDOFF_DIR`` point it at other builds.

.. list-table::
   :header-rows: 1

   * - view
     - files
     - made
   * - GDS
     - ``cpr_top.gds`` (the top merged with its four lanes), ``cpr_lane.gds``
     - copied from ``build/<level>/final``
   * - LEF
     - ``cpr_lane.lef``, ``cpr_top.lef``
     - the lane's abstract that the top uses, copied, and a new abstract of
       the top for your chip
   * - Liberty
     - ``cpr_lane_SS.lib``, ``_TT.lib``, ``_FF.lib`` and the same for
       ``cpr_top``
     - the lane's copied, the top's written in the functional mode, one
       corner a session
   * - netlist
     - ``cpr_lane.v``, ``cpr_top.v``
     - the final netlists, as simulated
   * - LVS netlist
     - ``cpr_lane.def``, ``cpr_top.def``
     - the routed DEF, which the sign-off LVS check compares with the GDS
   * - SPEF
     - ``<level>_SS.spef``, ``_TT.spef``, ``_FF.spef``
     - extracted from the final database with the platform's rules
   * - SDC
     - ``<level>_<mode>.sdc``, for every sign-off mode of the level
     - the level's constraints read in the mode and written out resolved

``MANIFEST.rst`` lists every file with its level, corner or mode, run,
commit and checksum, the result of its read-back, and the notes that apply
to it. The read-back logs are in ``readback/`` and those of the sessions
that wrote views in ``log/``. A read shows that the file parses, links to
its netlist or technology and holds what its row counts. No read compares
timing between views, and the README says which levels are signed off.

Place the top from ``cpr_top.lef``, whose keep-outs and supply pins are
given under Routing over the top.

The Liberty views of ``cpr_top`` hold the functional mode only, with
``scan_mode``, ``scan_en`` and the MBIST selects at 0. The test modes
(shift, capture, mbist and tap) are left out of them. Time those modes on
the netlist with its parasitics and the SDC of the mode. The top's views
also leave out exceptions given with ``-through`` or ``-to``, such as the
multicycle paths to the scan outputs, so they can be stricter than the
constraints there. Paths through the frame buffers (``fakeram_256x64``) and
the deskew buffers (``fakeregfile_128x64``) rest on macros with a typical
Liberty view only, so the figures through them at SS and FF are estimates,
as the manifest notes for each view.

The lane's Liberty views are timing models of the routed lane with its
extracted parasitics, each written in a session with only its corner's
libraries and from constraints without ``set_driving_cell``. Their
``min_clock_tree_path`` and ``max_clock_tree_path`` give the lane's own
insertion delay (about 167 to 218 ps at SS for a sharp clock edge in the
views of run lane-16), which the top's clock balance adds to the arrival at
the lane's clock pin.

The ASAP7 extraction rules hold one model, so the SS, TT and FF parasitics
of a level are equal. The SDC of each mode is written with all three
corners loaded. Each port budget then names one reference register that
suits every corner, where the sign-off run picks it one corner at a time
and can name another. Library cells are named by pattern, so the file
reads in a session of any one corner, and clocks are propagated, as the
sign-off run times them.
