include = "signoff/lrb_lane.limits.toml"
design = "designs/lrb_lane.json"

[files]
synth = "build/lrb_lane/results/asap7/lrb_lane/base/1_2_yosys.v"
def = "build/lrb_lane/results/asap7/lrb_lane/base/6_final.def"
gds = "build/lrb_lane/results/asap7/lrb_lane/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/lrb_lane.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/lrb_lane.sdc"]
vars = { SIGNOFF_MODE = "shift" }

[[macro]]
name = "fakeram_32x46"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram_32x46.lef"
lib = { slow = "build/views/fakeram_32x46.lib", typical = "build/views/fakeram_32x46.lib", fast = "build/views/fakeram_32x46.lib" }
model = ["tb/models/fakeram_32x46.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow after placement; the functional comparison holds the test controls low"
