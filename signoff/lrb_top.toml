include = "signoff/lrb_top.limits.toml"
design = "designs/lrb_top.json"

[files]
synth = "build/lrb_top/results/asap7/lrb_top/base/1_2_yosys.v"
def = "build/lrb_top/results/asap7/lrb_top/base/6_final.def"
gds = "build/lrb_top/results/asap7/lrb_top/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/lrb_top.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/lrb_top.sdc"]
vars = { SIGNOFF_MODE = "shift" }

[[macro]]
name = "fakeram_32x46"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram_32x46.lef"
lib = { slow = "build/views/fakeram_32x46.lib", typical = "build/views/fakeram_32x46.lib", fast = "build/views/fakeram_32x46.lib" }
model = ["tb/models/fakeram_32x46.sv"]

[[macro]]
name = "lrb_lane"
lef = "build/views/lrb_lane.lef"
gds = "build/lrb_lane/results/asap7/lrb_lane/base/6_final.gds"
lib = { slow = "build/views/lrb_lane_slow.lib", typical = "build/views/lrb_lane_typical.lib", fast = "build/views/lrb_lane_fast.lib" }
report = "build/signoff/lrb_lane/report.json"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow after placement; the functional comparison holds the test controls low"
