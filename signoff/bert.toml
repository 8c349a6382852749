include = "signoff/bert.limits.toml"
design = "designs/bert.json"
patience = 2

[files]
synth = "build/bert/synth/synth.v"
def = "build/bert/results/ihp-sg13g2/bert/base/6_final.def"
gds = "build/bert/results/ihp-sg13g2/bert/base/6_final.gds"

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
