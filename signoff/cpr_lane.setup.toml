# igil-CPR lane partition: modes, macros, ports, power and exceptions
# The configurations of the lane's layouts include this file.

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
