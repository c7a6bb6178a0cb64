include = "signoff/lrb_lane.limits.toml"
design = "designs/lrb_lane.json"

# Release 1.6 is built again from the RTL, so the layout is the flow's base
# variant. The lane's bench runs inside the top's.
[vars]
layout = "base"

[files]
synth = "build/lrb_lane/results/asap7/lrb_lane/base/1_2_yosys.v"
def = "build/lrb_lane/results/asap7/lrb_lane/$layout/6_final.def"
gds = "build/lrb_lane/results/asap7/lrb_lane/$layout/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/lrb_lane.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "func938"
sdc = ["constraints/lrb_lane.sdc"]
vars = { SIGNOFF_MODE = "func938" }

[[mode]]
name = "shift"
sdc = ["constraints/lrb_lane.sdc"]
vars = { SIGNOFF_MODE = "shift" }

[[macro]]
name = "fakeram_32x46"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram_32x46.lef"
lib = { slow = "build/views/fakeram_32x46.lib", typical = "build/views/fakeram_32x46.lib", fast = "build/views/fakeram_32x46.lib" }
model = ["tb/models/fakeram_32x46.sv"]

# Power is judged in func938, so the workload runs the core clock at its
# period.
# The window is the peak: the steady state of the first replay session, the
# bench's own throughput window (run_workload takes the middle half of the
# replay cycles, low = first + (last - first) / 4, high = last - (last - first) / 4).
# With +verilator+seed+1 the loop replays from cycle 801 to 920 on release
# 1.5's bench (806 to 925 on 1.4's, whose window was 835 to 895), so the
# window is cycles 830 to 890, 61 cycles. The simulated period is 1.066 ns
# (half periods round to 533 ps), so posedge 830 is at 884.247 ns and posedge
# 891 at 949.273 ns.
[power]
workload = "+test=workload +period_ns=1.0666"
from_ns = 884.2
to_ns = 949.2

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

# The same budgets in the faster grade, from the top's at 1.0666 ns: the
# shares of the period plus the fixed wire allowances, rounded down to 0.1 ps
[[timing.port]]
name = "cmd_*"
modes = ["func938"]
input_ns = [0.0, 0.4]

[[timing.port]]
name = "dep_*"
modes = ["func938"]
input_ns = [0.0, 0.4]

[[timing.port]]
name = "cap_slot_valid"
modes = ["func938"]
output_ns = [0.0, 0.3899]

[[timing.port]]
name = "cap_data*"
modes = ["func938"]
output_ns = [0.0, 0.7166]

[[timing.port]]
name = "dec_*"
modes = ["func938"]
input_ns = [0.0, 0.4766]

[[timing.port]]
name = "ren_exit_*"
modes = ["func938"]
output_ns = [0.0, 0.5833]

[[timing.port]]
name = "ren_*"
modes = ["func938"]
output_ns = [0.0, 0.5278]

[[timing.port]]
name = "scan_in*"
modes = ["func938"]
input_ns = [0.0, 0.4266]

[[timing.port]]
name = "scan_out*"
modes = ["func938"]
output_ns = [0.0, 0.4778]

[[timing.port]]
name = "*"
modes = ["func938"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4778]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Release 1.4 takes power back at the faster grade: 10% under release 1.3's
# routed lane at the peak, 4.8632 mW in the sign-off run of 407dfa4 on 1.3's
# layout (d25ac7b), so 0.9 x 4.8632 rounded down. The goal stays as set.
[[goal]]
figure = "power_mw"
max = 4.37
