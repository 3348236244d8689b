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
# Begin of the except list written by scripts/frozen_except.py
except = [
  "_105452_",
  "_105653_",
  "_105696_",
  "_107539_",
  "_107590_",
  "_107878_",
  "_107882_",
  "_108037_",
  "_109279_",
  "_109280_",
  "_109600_",
  "_109607_",
  "_109628_",
  "_109631_",
  "_109641_",
  "_109650_",
  "_109662_",
  "_111011_",
  "_111157_",
  "_111316_",
  "_111317_",
  "_111320_",
  "_111321_",
  "_111346_",
  "_111351_",
  "_111352_",
  "_111355_",
  "_111359_",
  "_111364_",
  "_111366_",
  "_111369_",
  "_111371_",
  "_111372_",
  "_111377_",
  "_113000_",
  "_113005_",
  "_113007_",
  "_113015_",
  "_113021_",
  "_113044_",
  "_113052_",
  "_113108_",
  "_113109_",
  "_114991_",
  "_114999_",
  "_115000_",
  "_115091_",
  "_115118_",
  "_115485_",
  "_115486_",
  "_115487_",
  "_115523_",
  "_115524_",
  "_117249_",
  "_117267_",
  "_117526_",
  "_117721_",
  "_117724_",
  "_117997_",
  "_117998_",
  "_118388_",
  "_118390_",
  "_118391_",
  "_118393_",
  "_118394_",
  "_118396_",
  "_118399_",
  "_118414_",
  "_118416_",
  "_118419_",
  "_118424_",
  "_118426_",
  "_118427_",
  "_119214_",
  "_119954_",
  "_119956_",
  "_120242_",
  "_120442_",
  "_120655_",
  "_120657_",
  "_120662_",
  "_120914_",
  "_120915_",
  "_120918_",
  "_121246_",
  "_121249_",
  "_121256_",
  "_121262_",
  "_121271_",
  "_121276_",
  "_121279_",
  "_121308_",
  "_121426_",
  "_121433_",
  "_122724_",
  "_122794_",
  "_123607_",
  "_123608_",
  "_123627_",
  "_123631_",
  "_123634_",
  "_123637_",
  "_123639_",
  "_123652_",
  "_123655_",
  "_124905_",
  "_124911_",
  "_125520_",
  "_125852_",
  "_125857_",
  "_127017_",
  "_127596_",
  "_127685_",
  "_127710_",
  "_127849_",
  "_128626_",
  "_129114_",
  "_129742_",
  "_129747_",
  "_130476_",
  "_130577_",
  "_131601_",
  "_131631_",
  "_131633_",
  "_131788_",
  "_131825_",
  "_131840_",
  "_132349_",
  "_132616_",
  "_132796_",
  "_132931_",
  "_133814_",
  "_133815_",
  "_134098_",
  "_134353_",
  "_136146_",
  "_136906_",
  "_137743_",
  "_138012_",
  "_138467_",
  "_138474_",
  "_138479_",
  "_142667_",
  "_143352_",
  "_144291_",
  "_144613_",
  "_145078_",
  "_145422_",
  "_156931_",
  "_156933_",
  "_156935_",
  "_157093_",
  "_159691_",
  "_160362_",
  "_162825_",
  "_163624_",
  "_167109_",
  "_168372_",
  "_170282_",
  "_170286_",
  "_170610_",
  "_171554_",
  "_173672_",
  "_175847_",
  "_175922_",
  "_175923_",
  "_176209_",
  "_176277_",
  "_177029_",
  "_177491_",
  "_177496_",
  "output268",
  "output282",
  "output286",
  "output291",
  "output292",
  "output294",
  "output298",
  "output299",
  "output300",
  "output302",
  "output320",
  "output322",
  "output324",
  "output325",
  "output326",
  "output349",
  "output351",
  "output360",
  "output361",
  "output363",
  "output371",
  "output375",
  "output380",
  "output400",
  "output405",
  "output408",
  "output409",
  "output411",
  "output413",
  "output449",
  "output456",
  "output461",
  "output462",
  "output463",
  "rebuffer1000",
  "rebuffer1034",
  "rebuffer1072",
  "rebuffer1081",
  "rebuffer1092",
  "rebuffer1102",
  "rebuffer1103",
  "rebuffer1107",
  "rebuffer1110",
  "rebuffer1111",
  "rebuffer1121",
  "rebuffer1134",
  "rebuffer1135",
  "rebuffer1138",
  "rebuffer1197",
  "rebuffer1209",
  "rebuffer1280",
  "rebuffer1321",
  "rebuffer1330",
  "rebuffer1331",
  "rebuffer1375",
  "rebuffer1434",
  "rebuffer1474",
  "rebuffer1485",
  "rebuffer1517",
  "rebuffer1626",
  "rebuffer1631",
  "rebuffer1658",
  "rebuffer1662",
  "rebuffer1672",
  "rebuffer1699",
  "rebuffer1700",
  "rebuffer1718",
  "rebuffer1725",
  "rebuffer1784",
  "rebuffer1788",
  "rebuffer1807",
  "rebuffer1809",
  "rebuffer1812",
  "rebuffer1813",
  "rebuffer1821",
  "rebuffer1828",
  "rebuffer2093",
  "rebuffer3522",
  "rebuffer3581",
  "rebuffer3585",
  "rebuffer3618",
  "rebuffer3630",
  "rebuffer3665",
  "rebuffer3700",
  "rebuffer5094",
  "rebuffer5116",
  "rebuffer5133",
  "rebuffer5175",
  "rebuffer5180",
  "rebuffer5188",
  "rebuffer5202",
  "rebuffer5206",
  "rebuffer5207",
  "rebuffer5274",
  "rebuffer568",
  "rebuffer579",
  "rebuffer600",
  "rebuffer601",
  "rebuffer637",
  "rebuffer638",
  "rebuffer640",
  "rebuffer641",
  "rebuffer642",
  "rebuffer653",
  "rebuffer659",
  "rebuffer683",
  "rebuffer691",
  "rebuffer730",
  "rebuffer810",
  "rebuffer929",
  "rebuffer943",
  "remap5622",
  "remap6047",
  "remap6082",
]
reason = "sized to a cell of another width by timing repair after global routing; a cell of another width cannot keep its place, and legalization moved it by the least distance"
# End of the except list written by scripts/frozen_except.py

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
