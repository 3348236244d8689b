# igil-CPR lane partition, release 1.1: the designed clock tree as an ECO on release 1.0
include = "signoff/cpr_lane.limits.toml"
design = "designs/cpr_lane.json"

[files]
synth = "build/cpr_lane/synth/cpr_lane.v"
def = "build/cpr_lane_eco/final/cpr_lane.def"
gds = "build/cpr_lane_eco/final/cpr_lane.gds"

# Modes: one constraints file, which reads SIGNOFF_MODE
[[mode]]
name = "func"
sdc = ["constraints/cpr_lane.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/cpr_lane.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/cpr_lane.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cpr_lane.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

# The top's deskew memories, for the top-level bench that tests the lane
[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

# Scan is stitched in the layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added after synthesis, so the RTL ties scan_out low"

# Port budget: the top takes 70% of the period at every lane port
[[timing.port]]
name = "*"
modes = ["func", "capture", "mbist"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 70.0]
output_pct = [0.0, 70.0]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Outputs of lanes 1 and 3 run back over the lane on unbuffered M6
[[timing.port]]
name = "out_*"
load_ff = 50.0

# Activity for power: the acquisition window of the workload run
[power]
workload = "test=workload,lane_figure"
from_ns = "acquisition_from_ns"
to_ns = "acquisition_to_ns"

# CORDIC angle registers whose next state rests on reachable values
# Synthesis carries the constant bits of the early-angle table into the later
# stages, which holds for every state that the table can load but not from
# any start state, where the comparison with the RTL begins. The equivalence
# check of the layout's netlist against the RTL proves them.
[[retimed]]
registers = ["u_carrier.u_freq_estimator.u_angle.*", "u_carrier.u_phase_estimator.u_angle.*"]
reason = "synthesis propagates the early-angle table's constant bits into later CORDIC stages"

# What the ECO keeps from the released lane's placed, scan-stitched database,
# written as DEF by the ECO's start stage
# The tree and its repair add buffers and resize cells, and legalization
# holds every start cell that keeps its size.
[frozen]
start = "build/cpr_lane_eco/start.def"
keep = ["logic", "ports", "pins", "pin_order", "outline", "placement"]

# The ECO's own targets: the lane's share of the skew budget, and timing no
# worse than release 1.0's sign-off (run signoff-lane-14)
[[goal]]
figure = "clock_skew_ns"
max = 0.018

[[goal]]
figure = "setup_slack_ns"
min = 0.004579

[[goal]]
figure = "hold_slack_ns"
min = 0.004665
