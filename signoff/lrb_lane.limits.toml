# Replay lane partition, placed eight times in lrb_top.
kind = "block"
kit = "asap7"

# planned size 23,000 cells at two checkpoints per map copy; ceiling twice that
cells = 46000

# 3% per rail at 1.25 times peak-workload power, shared as 1.125% lane and 1.875% top;
# static drop scales with current, so the lane's share at the peak's power is 0.9%;
# peak is sustained replay, the power check's window set to the replay's steady state
[limits]
ir_drop_pct = 0.9

# lanes route signals to M6; M7 to M9 belong to the top's grid and broadcast
[routing]
top_layer = "M6"
top_supply_layer = "M6"

# SRAM power for IR, 0.35 mW at 800 MHz (estimate) scaled to the faster grade;
# power and IR are judged in that grade, the heavier mode
[power]
mode = "func938"
macro_mw.fakeram_32x46 = 0.41

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.010, 0.035]

# functional mode of the faster grade, 937.5 MHz
[[timing.clock]]
name = "clk"
modes = ["func938"]
period_ns = 1.0666
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.035]

# outline fixed at RTL freeze: 1,092 sites by 454 rows (58.968 x 122.58 um),
# sized for 52% lane utilization
[[goal]]
figure = "die_area_um2"
max = 7229.0
