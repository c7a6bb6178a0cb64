include = "signoff/lrb_lane.limits.toml"
design = "designs/lrb_lane.json"

# Release 1.2 is release 1.1's routed layout changed in its metal layers
# alone. The 1.1 base is rebuilt from that release's own commit.
[vars]
layout = "eco"
base = "build/base_1_1/build/eco_base"

[files]
synth = "build/lrb_lane/results/asap7/lrb_lane/base/1_2_yosys.v"
def = "build/lrb_lane/results/asap7/lrb_lane/$layout/6_final.def"
gds = "build/lrb_lane/results/asap7/lrb_lane/$layout/6_final.gds"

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

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the lane has no reset synchronizer or test-only logic of its own; test_mode stands in the lane's fixed test port list and has no load inside it"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow after placement; the functional comparison holds the test controls low"

# Port budgets of the lane, derived in the specification (Lane port budgets)
# from the top's budgets and the corridor delay.
[[timing.port]]
name = "cmd_*"
modes = ["func"]
input_ns = [0.0, 0.4]

[[timing.port]]
name = "dep_*"
modes = ["func"]
input_ns = [0.0, 0.4]

[[timing.port]]
name = "cap_slot_valid"
modes = ["func"]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "cap_data*"
modes = ["func"]
output_ns = [0.0, 0.9]

[[timing.port]]
name = "dec_*"
modes = ["func"]
input_ns = [0.0, 0.55]

[[timing.port]]
name = "ren_exit_*"
modes = ["func"]
output_ns = [0.0, 0.675]

[[timing.port]]
name = "ren_*"
modes = ["func"]
output_ns = [0.0, 0.61]

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.56]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[frozen]
start = "$base/lrb_lane_eco_base.def"
keep = ["netlist", "base_layers", "pins", "outline"]
reason = "release 1.2 changes release 1.1's routed layout in metal only, so its cells, their places, the fill, the pins and the outline stay 1.1's"
