# Speed grade 1,066 MT/s: core clock 7.5 ns (133.3 MHz), control clock 15 ns at half rate; scan shift,
# port budgets, uncertainty, goals and outline as at 1,000 MT/s.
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
period_ns = 7.5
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

# The same partition outline as at 1,000 MT/s: 2,204.64 x 684.18 um
[[goal]]
figure = "die_area_um2"
max = 1509000
