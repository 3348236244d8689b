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

The hand-off is the GDS, the lane's LEF and Liberty views per corner, the
netlists, the SPEF and the SDC of each mode. The flow writes them into
``build/<level>/final`` (``cpr_lane.def``, ``.gds``, ``.v`` and ``.spef``,
and the same for ``cpr_top``, whose GDS holds the lanes') and
``build/cpr_lane/abstract`` (``cpr_lane.lef`` and ``cpr_lane_SS.lib``,
``_TT.lib`` and ``_FF.lib``). The SDC of every mode is
``constraints/<level>.sdc`` with ``SIGNOFF_MODE`` set to the mode. The
README says which of them are signed off.

The lane's Liberty views are timing models of the routed lane with its
extracted parasitics, each written in a session with only its corner's
libraries and from constraints without ``set_driving_cell``. Their
``min_clock_tree_path`` and ``max_clock_tree_path`` give the lane's own
insertion delay (about 177 to 216 ps at SS for a sharp clock edge), which
the top's clock balance adds to the arrival at the lane's clock pin.
