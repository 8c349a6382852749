kind = "block"
kit = "ihp-sg13g2"
cells = 56000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[timing.clock]]
name = "clk_core"
modes = ["func", "mbist"]
period_ns = 8.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.25]

[[goal]]
figure = "bench_lane_bits_per_cycle"
min = 64

[[goal]]
figure = "bench_strobe_loop_cycles"
max = 4

# Partition outline at RTL freeze: 62% utilization, 2,204.64 x 684.18 um
[[goal]]
figure = "die_area_um2"
max = 1509000
