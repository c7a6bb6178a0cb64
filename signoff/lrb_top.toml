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

# supply bump landing pads, one cell a net, drawn by flow/bump/make_bump.py
[[macro]]
name = "lrb_bump_vdd"
lef = "build/views/lrb_bump.lef"
gds = "build/views/lrb_bump.gds"

[[macro]]
name = "lrb_bump_vss"
lef = "build/views/lrb_bump.lef"
gds = "build/views/lrb_bump.gds"

# one feed point a bump pad, on M9 over the V8 via nearest its centre
[power]
sources.VDD = [["M9", 32.756, 34.320], ["M9", 132.756, 34.320], ["M9", 232.756, 34.320], ["M9", 332.756, 34.320], ["M9", 432.756, 34.320], ["M9", 532.756, 34.320], ["M9", 82.756, 88.320], ["M9", 182.756, 88.320], ["M9", 282.756, 88.320], ["M9", 382.756, 88.320], ["M9", 482.756, 88.320], ["M9", 582.756, 88.320]]
sources.VSS = [["M9", 82.756, 37.320], ["M9", 182.756, 37.320], ["M9", 282.756, 37.320], ["M9", 382.756, 37.320], ["M9", 482.756, 37.320], ["M9", 582.756, 37.320], ["M9", 32.756, 85.320], ["M9", 132.756, 85.320], ["M9", 232.756, 85.320], ["M9", 332.756, 85.320], ["M9", 432.756, 85.320], ["M9", 532.756, 85.320]]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow after placement; the functional comparison holds the test controls low"
