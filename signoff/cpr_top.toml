# igil-CPR top
include = "signoff/cpr_top.limits.toml"
design = "design.json"

[files]
synth = "build/cpr_top/synth/cpr_top.v"
def = "build/cpr_top/final/cpr_top.def"
gds = "build/cpr_top/final/cpr_top.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

# Scan is stitched in the layout
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, lockup latches and chains are added after synthesis, so the RTL ties scan_out low"
