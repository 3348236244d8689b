# igil-CPR top: modes, clocks, ports, macros, scan and crossings
# The configurations of the top's layouts include this file.

# Modes: one constraints file, which reads SIGNOFF_MODE
[[mode]]
name = "func"
sdc = ["constraints/cpr_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cpr_top.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/cpr_top.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/cpr_top.sdc"]

[[mode]]
name = "tap"
sdc = ["constraints/cpr_top.sdc"]

# Uncertainty of the slow clocks, as on core_clk
[[timing.clock]]
name = "ring_clk"
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = "jtag_tck"
uncertainty_ns = [0.008, 0.021]

# Scan ports outside shift, where they carry nothing that is sampled and
# keep the shift share of the core period
[[timing.port]]
name = "scan_*"
modes = ["func", "capture", "mbist", "tap"]
input_pct = [0.0, 45.0]
output_pct = [0.0, 45.0]

# Ring ports in scan mode, where the ring node runs on core_clk
[[timing.port]]
name = "ring_*"
modes = ["shift", "capture"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 40.0]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

# Scan is stitched in the layout
[[inserted]]
hold = { scan_en = 0, scan_mode = 0, "u_lane0/scan_in[0]" = 0, "u_lane0/scan_in[1]" = 0, "u_lane0/scan_in[2]" = 0, "u_lane0/scan_in[3]" = 0, "u_lane0/scan_in[4]" = 0, "u_lane0/scan_in[5]" = 0, "u_lane0/scan_in[6]" = 0, "u_lane0/scan_in[7]" = 0, "u_lane1/scan_in[0]" = 0, "u_lane1/scan_in[1]" = 0, "u_lane1/scan_in[2]" = 0, "u_lane1/scan_in[3]" = 0, "u_lane1/scan_in[4]" = 0, "u_lane1/scan_in[5]" = 0, "u_lane1/scan_in[6]" = 0, "u_lane1/scan_in[7]" = 0, "u_lane2/scan_in[0]" = 0, "u_lane2/scan_in[1]" = 0, "u_lane2/scan_in[2]" = 0, "u_lane2/scan_in[3]" = 0, "u_lane2/scan_in[4]" = 0, "u_lane2/scan_in[5]" = 0, "u_lane2/scan_in[6]" = 0, "u_lane2/scan_in[7]" = 0, "u_lane3/scan_in[0]" = 0, "u_lane3/scan_in[1]" = 0, "u_lane3/scan_in[2]" = 0, "u_lane3/scan_in[3]" = 0, "u_lane3/scan_in[4]" = 0, "u_lane3/scan_in[5]" = 0, "u_lane3/scan_in[6]" = 0, "u_lane3/scan_in[7]" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, lockup latches and chains are added after synthesis, so the RTL ties scan_out and the lanes' scan_in pins low; a lane reads scan_in only while scan_en is high, which the shift simulation covers"

# Lockup latches of the chains, placed by the layout's stitcher
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches at every lane crossing and where a chain passes from ring to core flops"

# Clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
reason = "asynchronous resets, released through a two-flop reset synchronizer in their own domain"

[[crossing]]
scheme = "reset"
from = ["u_core_reset_sync.rst_n", "u_ring_reset_sync.rst_n"]
reason = "each side of the ring handshake sees the other side's synchronized reset through a reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_jtag_tap.mbist_select", "u_jtag_tap.mbist_start", "u_mbist_controller.busy", "u_mbist_controller.done", "u_lane*.mbist_fail", "u_deskew*.u_mbist.fail"]
reason = "MBIST select, start, busy, done and fail flags between TCK and the core clock, levels held while they are sampled"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.core_request", "u_lane_registers.ring_acknowledge"]
reason = "request and acknowledge of the four-phase handshake between the ring node and the lane registers"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.core_address", "u_ring_node.core_write", "u_ring_node.core_write_data"]
reason = "request words held from the request until the acknowledge, taken on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_lane_registers.ring_read_data"]
reason = "read data held from the acknowledge until the request falls, taken on the synchronized acknowledge"

# Activity for power: the acquisition window of the workload run
[power]
workload = "test=workload"
from_ns = "acquisition_from_ns"
to_ns = "acquisition_to_ns"
