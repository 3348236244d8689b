# igil-CPR top (cpr_top): the specification's limits
kind = "block"
kit = "asap7"

# Ceiling of twice the top's own estimate of 28,000 cells
cells = 56000

[limits]
# 3% at 1.25 x acquisition power is 2.4% at the workload's power, shared 1.6% top and 0.8% lane
ir_drop_pct = 1.6

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeregfile_128x64 = 2.0

[timing]
# Crossings bounded by one core period
max_delay_ns = 0.709

# Core clock: 1.41 GHz, 100 MHz in scan shift
[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = "core_clk"
modes = ["func", "capture", "mbist", "tap"]
period_ns = 0.709
uncertainty_ns = [0.008, 0.021]

# Register ring clock: 125 MHz, asynchronous
[[timing.clock]]
name = "ring_clk"
modes = ["func", "mbist", "tap"]
period_ns = 8.0

# TCK: 50 MHz, asynchronous
[[timing.clock]]
name = "jtag_tck"
modes = ["func", "shift", "capture", "mbist", "tap"]
period_ns = 20.0

# Lane inputs on the west edge
[[timing.port]]
name = "lane_*"
modes = ["func", "capture", "mbist", "tap"]
input_ns = [0.0, 0.355]

[[timing.port]]
name = "lane_*"
modes = ["shift"]
input_pct = [0.0, 50.0]

# FEC outputs on the east edge
[[timing.port]]
name = "fec_*"
modes = ["func", "capture", "mbist", "tap"]
output_ns = [0.0, 0.284]

[[timing.port]]
name = "fec_*"
modes = ["shift"]
output_pct = [0.0, 40.0]

# Register ring on the south edge: 45% of 8 ns
[[timing.port]]
name = "ring_*"
modes = ["func", "mbist", "tap"]
input_ns = [0.0, 3.6]
output_ns = [0.0, 3.6]

# JTAG on the south edge: 45% of 20 ns
[[timing.port]]
name = "jtag_*"
modes = ["func", "shift", "capture", "mbist", "tap"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]

# Scan pins on the south edge: 45% of the shift period
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_pct = [0.0, 45.0]
output_pct = [0.0, 45.0]

# Drivers and loads of every port
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Full rate in lock: 4 lanes of 16 symbols a cycle
[[goal]]
figure = "bench_locked_symbols_per_cycle"
min = 64

# Outline at RTL freeze: 541.504 x 300 um, four lanes at 58% utilization
# about the spine, 12 um channel and port strips (162,451 um2), with the
# lanes' 1% for later synthesis
[[goal]]
figure = "die_area_um2"
max = 164000
