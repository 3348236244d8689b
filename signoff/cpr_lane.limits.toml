# igil-CPR lane partition (cpr_lane): the specification's limits
kind = "block"
kit = "asap7"

# Ceiling of twice the lane's own estimate of 74,000 cells at 8 columns
cells = 148000

[limits]
# 3% at 1.25 x acquisition power is 2.4% at the workload's power, shared 1.6% top and 0.8% lane
ir_drop_pct = 0.8

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram_256x64 = 3.5

# Core clock: 1.41 GHz, 100 MHz in scan shift
[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = "core_clk"
modes = ["func", "capture", "mbist"]
period_ns = 0.709
uncertainty_ns = [0.008, 0.021]

# Full rate in lock: 16 symbols a cycle
[[goal]]
figure = "bench_locked_symbols_per_cycle"
min = 16

# Outline at RTL freeze: 220.752 x 136 um, sized at 58% utilization from the
# synthesized lane (30,022 um2), with 1% for later synthesis
[[goal]]
figure = "die_area_um2"
max = 30300
