# The 16-bit channel derivative of the 1,066 MT/s grade: two lanes under the top, core clock 7.5 ns,
# control clock 15 ns at half rate; scan shift, port budgets and uncertainty as the 32-bit block's.
kind = "block"
kit = "ihp-sg13g2"
cells = 36000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "TopMetal2"
top_supply_layer = "TopMetal2"

[timing]
max_delay_ns = 7.5

[[timing.clock]]
name = "clk_core"
modes = ["func", "mbist"]
period_ns = 7.5
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "clk_ctrl"
modes = ["func", "mbist"]
period_ns = 15.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "ctrl_clk"
modes = ["func", "mbist"]
period_ns = 15.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.25]

[[timing.port]]
name = "s_axi_*"
modes = ["func", "mbist"]
input_ns = [0.0, 7.2]
output_ns = [0.0, 7.2]
driver = "sg13g2_buf_4"
load_ff = 20.0

[[timing.port]]
name = "*"
modes = ["func", "mbist"]
input_ns = [0.0, 2.8]
output_ns = [0.0, 2.8]
driver = "sg13g2_buf_4"
load_ff = 20.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]
driver = "sg13g2_buf_4"
load_ff = 20.0

[[goal]]
figure = "bench_channel_bits_per_cycle"
min = 128

[[goal]]
figure = "bench_lane_bits_per_cycle"
min = 64

[[goal]]
figure = "bench_mbist_cycles"
max = 30000

[[goal]]
figure = "bench_strobe_loop_cycles"
max = 4

# The 32-bit block's width and lower part with the north band above lane 1: about 2,300.4 x 1,662.6 um
[[goal]]
figure = "die_area_um2"
max = 3830000
