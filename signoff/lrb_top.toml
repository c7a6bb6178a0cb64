include = "signoff/lrb_top.limits.toml"
design = "designs/lrb_top.json"

# Release 1.6 is built again from the RTL, so both levels are the flow's base
# variant.
[vars]
layout = "base"
lane_layout = "base"

[files]
synth = "build/lrb_top/results/asap7/lrb_top/base/1_2_yosys.v"
def = "build/lrb_top/results/asap7/lrb_top/$layout/6_final.def"
gds = "build/lrb_top/results/asap7/lrb_top/$layout/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/lrb_top.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "func938"
sdc = ["constraints/lrb_top.sdc"]
vars = { SIGNOFF_MODE = "func938" }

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
gds = "build/lrb_lane/results/asap7/lrb_lane/$lane_layout/6_final.gds"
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

# Power is judged in func938, so the workload runs the core clock at its
# period; the fabric clock keeps 2.5 ns. One feed point a bump pad, on M9 over
# the V8 via nearest its centre.
# The window is the peak, the same as the lane's: cycles 830 to 890 of the
# workload run on release 1.5's bench, the middle half of the first replay
# session (replay from cycle 801 to 920, the bench's throughput window),
# posedge 830 at 884.247 ns and posedge 891 at 949.273 ns at the simulated
# period of 1.066 ns.
[power]
workload = "+test=workload +period_ns=1.0666"
from_ns = 884.2
to_ns = 949.2
sources.VDD = [["M9", 32.756, 34.320], ["M9", 132.756, 34.320], ["M9", 232.756, 34.320], ["M9", 332.756, 34.320], ["M9", 432.756, 34.320], ["M9", 532.756, 34.320], ["M9", 82.756, 88.320], ["M9", 182.756, 88.320], ["M9", 282.756, 88.320], ["M9", 382.756, 88.320], ["M9", 482.756, 88.320], ["M9", 582.756, 88.320]]
sources.VSS = [["M9", 82.756, 37.320], ["M9", 182.756, 37.320], ["M9", 282.756, 37.320], ["M9", 382.756, 37.320], ["M9", 482.756, 37.320], ["M9", 582.756, 37.320], ["M9", 32.756, 85.320], ["M9", 132.756, 85.320], ["M9", 232.756, 85.320], ["M9", 332.756, 85.320], ["M9", 432.756, 85.320], ["M9", 532.756, 85.320]]

[[allow]]
what = "unread_input"
names = ["ahb_haddr[8]", "ahb_haddr[9]", "ahb_haddr[10]", "ahb_haddr[11]", "ahb_haddr[12]", "ahb_haddr[13]", "ahb_haddr[14]", "ahb_haddr[15]", "ahb_haddr[16]", "ahb_haddr[17]", "ahb_haddr[18]", "ahb_haddr[19]", "ahb_haddr[20]", "ahb_haddr[21]", "ahb_haddr[22]", "ahb_haddr[23]", "ahb_haddr[24]", "ahb_haddr[25]", "ahb_haddr[26]", "ahb_haddr[27]", "ahb_haddr[28]", "ahb_haddr[29]", "ahb_haddr[30]", "ahb_haddr[31]", "ahb_hburst", "ahb_hprot"]
reason = "the slave decodes byte addresses 7 to 0, handles every beat as a single transfer and ignores the protection attributes, as the interface document states"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]", "bru_tag[8]"]
reason = "a transfer is taken on htrans[1] alone (NONSEQ or SEQ), and base(k) takes bit 8 from POOL.BASE because the pool is at most 256 tags"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow after placement; the functional comparison holds the test controls low"

# clock domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_slave.request", "u_regfile.acknowledge", "u_regfile.core_ready"]
reason = "the AHB handshake's request and acknowledge and the core side's ready flag are levels, and each crosses through its own two-flop lrb_sync"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_slave.request_write", "u_ahb_slave.request_address", "u_ahb_slave.request_wdata"]
to = ["u_regfile.held_write", "u_regfile.held_address", "u_regfile.held_wdata"]
reason = "the slave loads direction and address before the request rises and the write data with it, and holds all three until the acknowledge returns, while the core side loads them only on the synchronized request, two core edges later at the earliest"

[[crossing]]
scheme = "qualified"
from = ["u_regfile.response_rdata"]
to = ["u_ahb_slave.ahb_hrdata"]
reason = "the read word is loaded with the rising acknowledge and held until the next request, and the slave takes it only once the synchronized acknowledge reads high"

[[crossing]]
scheme = "reset"
from = ["hresetn"]
to = ["u_fabric_reset_sync.stage_first", "u_fabric_reset_sync.stage_second"]
modes = ["func", "func938"]
reason = "hresetn asserts asynchronously and is released through the fabric reset synchronizer, whose output is the synchronous reset of every hclk flop"

[[crossing]]
scheme = "other"
from = ["hresetn"]
to = ["u_ahb_slave.state", "u_ahb_slave.ahb_hreadyout", "u_ahb_slave.ahb_hresp", "u_ahb_slave.request"]
modes = ["func", "func938"]
reason = "the AHB slave's bus side takes hresetn itself as its synchronous reset, so that it holds a transfer sampled at the first hclk edge after the release; AHB-Lite releases hresetn synchronously after an hclk edge, and the SDC bounds these paths as it does the synchronizers'; an asynchronous assertion only meets registers that hresetn then holds in reset, so a late value lasts no longer than the first cycle of the reset; the bench's resets run checks transfers at the first and second edges after the release"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_sync.stage_first", "u_core_reset_sync.stage_second"]
modes = ["func", "func938"]
reason = "rst_n asserts asynchronously and is released through the core reset synchronizer, whose output is the synchronous reset of every clk flop, the lanes' included"

# Release 1.4 takes power back at the faster grade: 10% under release 1.3's
# strip at the peak, 45.8477 mW (the top's own 6.9424 mW and eight lanes of
# 4.8632 mW) in the sign-off runs of 407dfa4 on 1.3's layouts (d25ac7b), so
# 0.9 x 45.8477 rounded down. The goal stays as set.
[[goal]]
figure = "power_mw"
max = 41.26


# faults that the testbench must catch, each planted in a copy of the project
[[fault]]
patch = "tests/cases/fault_exit_session_stage.patch"
fails = "bench:run/test=mispredict"
