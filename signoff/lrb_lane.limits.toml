# Replay lane partition, placed eight times in lrb_top.
kind = "block"
kit = "asap7"

# planned size 23,000 cells at two checkpoints per map copy; ceiling twice that
cells = 46000

# 3% per rail at 1.25 times peak-workload power, shared as 0.625% lane and 2.375% top;
# static drop scales with current, so the lane's share at the workload's power is 0.5%
[limits]
ir_drop_pct = 0.5

# lanes route signals to M6; M7 to M9 belong to the top's grid and broadcast
[routing]
top_layer = "M6"
top_supply_layer = "M6"

# SRAM power for IR, estimate at 800 MHz
[power]
macro_mw.fakeram_32x46 = 0.35

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.25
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
