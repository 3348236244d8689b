Integration notes
=================

These notes are for you if you place ``cpr_top`` in a chip. The ports and
registers are in the interface description, and the function behind them in
the specification.

Clocks and resets
-----------------

``core_clk`` runs at 1.41 GHz in mission mode and at 100 MHz during scan
shift. ``ring_clk`` (125 MHz) and ``jtag_tck`` (50 MHz) are asynchronous to
it and to each other. Hold each reset low for at least its minimum length
(40 ns for ``core_rst_n`` and ``ring_rst_n``, 10 ns for ``jtag_trst_n``)
while its clock runs. ``core_rst_n`` needs ``ring_clk`` running too, because
the ring side must see it to end an access in progress. With no probe
attached, tie ``jtag_trst_n`` low and stop TCK. MBIST then stays off.

Lane inputs
-----------

Drive each lane's word and valid from a register, with the input budget of
355 ps. The four lanes may have different valid patterns. The skew between
the lanes' frames at ``lane_data`` must stay within 125 core cycles. The
deskew flags skew of 126 to 129 cycles and overflow in TOP_STATUS, but
markers carry no frame number, so skew of 130 to 255 cycles pairs frame N of
one lane with frame N + 1 of another without any error. Equalizer latency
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

At 8 columns a lane tests 8 hypotheses a frame and acquires within two
frames once its estimators have settled. The first frame whose header is
detected is released. Set the detection threshold through LANE_CONFIG
(default 112 of 128 bits) and the number of missed headers that ends lock
(default 2).

Test
----

``scan_mode`` selects the test clock for the ring domain and must be static
in each test mode. ``scan_en`` is the shift enable and the clock gates'
test enable. The 32 chains each pass through one lane segment and two
lockup latches in the top. MBIST is run through the TAP: write MBIST_CTRL
with the macro select and start 1, poll MBIST_STATUS until done, and read
the 36 fail flags. The lanes and deskew buffers under test drop traffic
during the run.

Hand-off views
--------------

``make handoff`` gathers the views that you need of both levels into
``build/handoff`` and reads each one back with the tool that takes it. It
works from the routed databases and never runs a layout stage itself, so run
``finish-lane``, ``abstract-lane`` and ``finish-top`` first. If a database or
final file is missing, it stops and names the file. Give the run a name, as
in ``make handoff HANDOFF_RUN=top-09``. ``LANE_BUILD``, ``TOP_BUILD_DIR``,
``LANE_ODB``, ``TOP_ODB`` and ``HANDOFF_DIR`` point it at other builds.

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

The abstract of ``cpr_top`` has its signal pins on the west, east and
south edges. Every layer up to M7 is blocked over the outline, drawn back
from the edges that carry pins on that layer by the pins' depth and
0.2 um, so that your router can reach them. M8 is blocked only where the
top's own straps run, and your wiring can pass between them. Connect your
supply to the VDD and VSS pins on M9, which are the top's 1.984 um straps,
VDD and VSS alternating in pairs every 6.25 um. The bumps stand on a 50 um
pitch and alternate between the nets in both directions, and each bump
covers three straps of its own net.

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
insertion delay (about 177 to 216 ps at SS for a sharp clock edge), which
the top's clock balance adds to the arrival at the lane's clock pin.

The ASAP7 extraction rules hold one model, so the SS, TT and FF parasitics
of a level are equal. The SDC of each mode is written with all three
corners loaded. Each port budget then names one reference register that
suits every corner, where the sign-off run picks it one corner at a time
and can name another. Library cells are named by pattern, so the file
reads in a session of any one corner, and clocks are propagated, as the
sign-off run times them.
