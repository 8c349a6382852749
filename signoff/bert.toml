include = "signoff/bert.limits.toml"
design = "designs/bert_eco.json"
patience = 2

[files]
synth = "build/eco/synth/synth.v"
def = "build/bert/results/ihp-sg13g2/bert/eco/6_final.def"
gds = "build/bert/results/ihp-sg13g2/bert/eco/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

[[macro]]
name = "lane"
lef = "build/lane/views/lane.lef"
gds = "build/lane/results/ihp-sg13g2/lane/base/6_final.gds"
lib = { slow = "build/lane/views/lane_slow.lib", typical = "build/lane/views/lane_typ.lib", fast = "build/lane/views/lane_fast.lib" }

# ECO
# Release 1.1 is a functional ECO on the routed top of release 1.0 (eco/eco.mk): the program and
# results SRAMs' address registers hold their value while no control request comes. The start is
# 1.0's routed top, which make builds from the frozen RTL and flow (the base variant).
[frozen]
start = "build/bert/results/ihp-sg13g2/bert/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
# The logic that the patch leaves without a load (eco/eco.mk checks this list against the cells
# that the ECO removes, and check_frozen.py --write writes it).
except = [
    "_08056_", "_08059_", "_08060_", "_08061_", "_08062_", "_08063_", "_08064_", "_08080_",
    "_08081_", "_08083_", "_08084_", "_08085_", "_08087_", "_08088_", "_08089_", "_08090_",
    "_08094_", "_08095_", "_08096_", "_08097_", "_08100_", "_08101_", "_08102_", "_08103_",
    "_08108_", "_08109_", "_08110_", "_08111_", "_08114_", "_08115_", "_08116_", "_08117_",
    "_08121_", "_08122_", "_08123_", "_08124_", "_08125_", "_08126_", "_08127_", "_08128_",
    "_08129_", "_08202_", "_08203_", "_08205_", "_08206_", "_08207_", "_08208_", "_08209_",
    "_08210_", "_08211_", "_08212_", "_08213_", "_08214_", "_08215_", "_08216_"
]
reason = "release 1.1 changes only the next-state logic of the program and results SRAMs' address registers, so that both addresses hold through the BIST select guard; no register is added, so the clock tree stays"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/bert/func.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/bert/mbist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bert/shift.sdc"]

# TEST
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first global placement"

# DECKS
# Over 10,000 cells the extra rules are left out, as at a release; the lane's own run checks them.
[decks]
extra_rules = false

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "the control port is word addressed, so address bits 1 and 0 are ignored as the interface specification states"

# CROSSINGS
# Both reset pins are asynchronous and enter synchronizers that take assertion and release at a clock edge.
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_clock_reset.u_core_reset.stage1"]
modes = ["func", "mbist"]
reason = "core reset pin, synchronized on clk for assertion and release"

[[crossing]]
scheme = "reset"
from = ["s_axi_aresetn"]
to = ["u_clock_reset.u_ctrl_reset.stage1"]
modes = ["func", "mbist"]
reason = "control reset pin, synchronized on the control clock for assertion and release"
