# igil-CPR lane partition
include = ["signoff/cpr_lane.limits.toml", "signoff/cpr_lane.setup.toml"]
design = "designs/cpr_lane.json"

[files]
synth = "build/cpr_lane/synth/cpr_lane.v"
def = "build/cpr_lane/final/cpr_lane.def"
gds = "build/cpr_lane/final/cpr_lane.gds"
