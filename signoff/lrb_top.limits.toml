# Wendover-LRB top level: capture, sequencer, tag allocator, exit prediction,
# recovery and control registers, with eight hardened lrb_lane instances.
kind = "block"
kit = "asap7"

# planned size of the top's own logic 16,000 cells; ceiling twice that
cells = 32000

# 3% per rail at 1.25 times peak-workload power, shared as 1.875% top and 1.125% lane;
# static drop scales with current, so the top's share at the peak's power is 1.5%;
# peak is sustained replay, the power check's window set to the replay's steady state
[limits]
ir_drop_pct = 1.5

# power and IR at the faster grade, the heavier mode
[power]
mode = "func938"

# top signals to M7; M8 and M9 carry only power, from the bumps
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# core and fabric clocks are asynchronous; crossings are bounded to one core period
# of the faster grade
[timing]
max_delay_ns = 1.0666

# functional mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.010, 0.075]

# functional mode of the faster grade, 937.5 MHz, 1:1 with LPDDR5X-7500's DFI clock
[[timing.clock]]
name = "clk"
modes = ["func938"]
period_ns = 1.0666
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = "hclk"
modes = ["func938"]
period_ns = 2.5
uncertainty_ns = [0.010, 0.075]

# scan shift at 100 MHz on both clocks
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = "hclk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.075]

# west edge, AHB-Lite on the fabric clock
[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]

# east edge, exit resolution from the branch unit
[[timing.port]]
name = "bru_*"
modes = ["func"]
input_ns = [0.0, 0.69]

# south edge, exit map to the renamer
[[timing.port]]
name = "ren_exit_*"
modes = ["func"]
output_ns = [0.0, 0.625]

# south edge, renamed micro-ops out, credits, entry map and tag release in
[[timing.port]]
name = "ren_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.56]

# north edge, micro-ops from the decoders
[[timing.port]]
name = "dec_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.56]

# faster grade: the AHB side is on the unchanged fabric clock, and the branch unit's
# inputs cross the core on wires that don't shrink with the period, so both keep their
# budgets in ns; the neighbours north and south keep their share of the core period
# (500, 560 and 625 ps of 1.25 ns)
[[timing.port]]
name = "ahb_*"
modes = ["func938"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]

[[timing.port]]
name = "bru_*"
modes = ["func938"]
input_ns = [0.0, 0.69]

[[timing.port]]
name = "ren_exit_*"
modes = ["func938"]
output_pct = [0.0, 50.0]

[[timing.port]]
name = "ren_*"
modes = ["func938"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 44.8]

[[timing.port]]
name = "dec_*"
modes = ["func938"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 44.8]

# every other port in functional mode
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.56]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# every other port in the faster grade's functional mode
[[timing.port]]
name = "*"
modes = ["func938"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 44.8]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# every port in scan shift, 10 ns tester cycle
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# sustained replay of a four-micro-op loop, printed by the workload run
[[goal]]
figure = "bench_replay_uops_per_cycle"
min = 8.0

# exit mispredict in to restored exit map out, worst case over all runs
[[goal]]
figure = "bench_max_recovery_cycles"
max = 6

# strip outline fixed at RTL freeze: 612.9 x 122.58 um, 5:1, five lane heights long
[[goal]]
figure = "die_area_um2"
max = 75130.0
