# Lane rehearsal of the metal-only ECO, a test change that is never released: the 1,066 MT/s lane
# with tests/cases/metal_lane_status.patch carried onto its spare cells by metal wiring alone.
include = ["signoff/lane_1066.limits.toml", "signoff/power/lane_1066.${power_scenario}.toml"]
design = "designs/lane_1066_status.json"

[files]
synth = "build/metal/lane_status/synth/synth.v"
def = "build/lane_1066/results/ihp-sg13g2/lane/metal_lane_status/6_final.def"
gds = "build/lane_1066/results/ihp-sg13g2/lane/metal_lane_status/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

# The lane is tested where it stands, so the top's results SRAM is in its bench.
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# METAL-ONLY ECO
# The start is the grade's routed lane with its spares: every cell, filler and diode in its place,
# and the ports, pins, pin order and outline as they were. The metal layers alone may differ.
[frozen]
start = "build/lane_1066/results/ihp-sg13g2/lane/base/6_final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline"]
reason = "a metal-only change: new logic goes onto spare cells by wiring alone, so cells, places and pins stay"

# MODES
# The constraints take the grade's core period from SPEED_GRADE.
[[mode]]
name = "func"
sdc = ["constraints/lane/func.sdc"]
vars = { SPEED_GRADE = "1066" }

[[mode]]
name = "mbist"
sdc = ["constraints/lane/mbist.sdc"]
vars = { SPEED_GRADE = "1066" }

[[mode]]
name = "shift"
sdc = ["constraints/lane/shift.sdc"]
vars = { SPEED_GRADE = "1066" }

# PORT BUDGETS
# PHY pins of the lane get the top's 2.8 ns plus the top's wire and port buffer.
[[timing.port]]
name = "phy_*"
modes = ["func", "mbist"]
input_ns = [0.0, 3.2]
output_ns = [0.0, 3.2]
driver = "sg13g2_buf_4"
load_ff = 20.0

# Lane-bus pins are registered on both sides, so the period is shared with the top's register and the spine.
[[timing.port]]
name = "*"
modes = ["func", "mbist"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "sg13g2_buf_4"
load_ff = 20.0

# Scan pins of the lane get the top's 8 ns plus the buffered walk from the north edge to lane 0.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 20.0

# TEST
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first global placement"

# POWER
# -D power_scenario=compare, sweep or mbist takes the workload run, window and mode of [power] from
# signoff/power/lane_1066.SCENARIO.toml. The scenario is included, not set here, because [vars] reach
# strings only and a window is a number that no later file may change. The default is the sweep, the
# highest power at release 1.2 (67.83 mW against 54.11 on the workload and 57.34 in BIST), since
# static IR drop is judged at that power.
[vars]
power_scenario = "sweep"

# The sweep's power is to come down by 15% from release 1.2's 67.83 mW (run build/so/lane_sweep).
[[goal]]
figure = "power_mw"
max = 57.65
