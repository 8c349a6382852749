include = "signoff/lane.limits.toml"
design = "designs/lane.json"

[files]
synth = "build/lane/synth/synth.v"
def = "build/lane/results/ihp-sg13g2/lane/base/6_final.def"
gds = "build/lane/results/ihp-sg13g2/lane/base/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

# The lane is tested where it stands, so the top's results SRAM is in its bench.
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/lane/func.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/lane/mbist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lane/shift.sdc"]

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
