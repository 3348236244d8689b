# igil-CPR top with the frequency loop repair, an ECO on release 1.2
include = ["signoff/cpr_top.limits.toml", "signoff/cpr_top.bumps.toml", "signoff/cpr_top.setup.toml"]
design = "build/loop/designs/cpr_top.json"

[files]
synth = "build/cpr_top/synth/cpr_top.v"
def = "build/cpr_top_loop/final/cpr_top.def"
gds = "build/cpr_top_loop/final/cpr_top.gds"

# Hardened lane: the repaired lane's views and its own sign-off run
[[macro]]
name = "cpr_lane"
lef = "build/cpr_lane_loop/abstract/cpr_lane.lef"
gds = "build/cpr_lane_loop/final/cpr_lane.gds"
lib = { slow = "build/cpr_lane_loop/abstract/cpr_lane_SS.lib", typical = "build/cpr_lane_loop/abstract/cpr_lane_TT.lib", fast = "build/cpr_lane_loop/abstract/cpr_lane_FF.lib" }
report = "build/signoff/cpr_lane_loop/report.json"

# The top's own layout is the release's, with the repaired lane's GDS merged
# in. Its DEF and netlist equal the release's byte for byte (make loop-top
# compares them), and sign-off refuses a frozen start that equals the final
# layout, so this configuration freezes nothing.
