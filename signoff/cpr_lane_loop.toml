# igil-CPR lane partition with the frequency loop repair, an ECO on release 1.2
include = ["signoff/cpr_lane.limits.toml", "signoff/cpr_lane.setup.toml"]
design = "build/loop/designs/cpr_lane.json"

[files]
synth = "build/cpr_lane_loop/synth/cpr_lane.v"
def = "build/cpr_lane_loop/final/cpr_lane.def"
gds = "build/cpr_lane_loop/final/cpr_lane.gds"

# What the ECO keeps of the release's routed lane
# The loop's step register loses bits 12 and 13, and their hold multiplexers
# and the logic of the step's top bits go with them.
[frozen]
start = "build/cpr_lane/final/cpr_lane.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
except = [
  "_134121_",
  "_135336_",
  "_162281_",
  "_178862_",
  "_178892_",
  "_178893_",
  "_178894_",
  "_178895_",
  "_178896_",
  "u_carrier.u_freq_estimator.filter_step*12*",
  "u_carrier.u_freq_estimator.filter_step*13*",
]
reason = "the ECO removes the frequency loop's step bits 12 and 13 and the logic that only they read"
