# igil-CPR top
include = ["signoff/cpr_top.limits.toml", "signoff/cpr_top.bumps.toml", "signoff/cpr_top.setup.toml"]
design = "design.json"

[files]
synth = "build/cpr_top/synth/cpr_top.v"
def = "build/cpr_top/final/cpr_top.def"
gds = "build/cpr_top/final/cpr_top.gds"

# Hardened lane: views that the lane's flow writes from its routed database
[[macro]]
name = "cpr_lane"
lef = "build/cpr_lane/abstract/cpr_lane.lef"
gds = "build/cpr_lane/final/cpr_lane.gds"
lib = { slow = "build/cpr_lane/abstract/cpr_lane_SS.lib", typical = "build/cpr_lane/abstract/cpr_lane_TT.lib", fast = "build/cpr_lane/abstract/cpr_lane_FF.lib" }
