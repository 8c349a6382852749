# The 1,066 MT/s speed grade of the top: core clock 7.5 ns, control clock 15 ns, with the lanes of the same
# grade.
include = ["signoff/bert_1066.limits.toml", "signoff/power/bert_1066.${power_scenario}.toml"]
design = "designs/bert_1066.json"
patience = 2

[files]
synth = "build/bert_1066/synth/synth.v"
def = "build/bert_1066/results/ihp-sg13g2/bert/base/6_final.def"
gds = "build/bert_1066/results/ihp-sg13g2/bert/base/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

[[macro]]
name = "lane"
lef = "build/lane_1066/views/lane.lef"
gds = "build/lane_1066/results/ihp-sg13g2/lane/base/6_final.gds"
lib = { slow = "build/lane_1066/views/lane_slow.lib", typical = "build/lane_1066/views/lane_typ.lib", fast = "build/lane_1066/views/lane_fast.lib" }

# DROP-IN
[frozen]
start = "build/bert/results/ihp-sg13g2/bert/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the 1,066 MT/s grade is a drop-in for the chip: the same outline, pins and pin order as the 1,000 MT/s grade's top, only the clock rates change"

# MODES
# The constraints take the grade's core period from SPEED_GRADE.
[[mode]]
name = "func"
sdc = ["constraints/bert/func.sdc"]
vars = { SPEED_GRADE = "1066" }

[[mode]]
name = "mbist"
sdc = ["constraints/bert/mbist.sdc"]
vars = { SPEED_GRADE = "1066" }

[[mode]]
name = "shift"
sdc = ["constraints/bert/shift.sdc"]
vars = { SPEED_GRADE = "1066" }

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

# POWER
# -D power_scenario=compare, sweep or mbist takes the workload run, window, mode and the lanes' power of
# [power] from signoff/power/bert_1066.SCENARIO.toml. The scenario is included, not set here, because
# [vars] reach strings only and a window or a lane's power is a number that no later file may change.
# The default is the sweep, the highest power at release 1.2 (289.57 mW against 233.88 on the
# workload and 254.73 in BIST), since static IR drop is judged at that power.
[vars]
power_scenario = "sweep"

# The sweep's power is to come down by 15% from release 1.2's 289.57 mW (run build/so/bert_sweep).
[[goal]]
figure = "power_mw"
max = 246.13
