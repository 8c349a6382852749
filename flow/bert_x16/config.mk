export DESIGN_NAME = bert_x16
export PLATFORM = ihp-sg13g2

REPO_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
X16_FLOW := $(REPO_DIR)/flow/bert_x16
TOP_FLOW := $(REPO_DIR)/flow/bert
COMMON_FLOW := $(REPO_DIR)/flow/common
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# The derivative exists at 1,066 MT/s only, on the grade's constraints,
# with the grade's routed lane as a hard macro.
export SPEED_GRADE = 1066
export WORK_HOME = $(REPO_DIR)/build/bert_x16
export NUM_CORES = 4
LANE_VIEWS = $(REPO_DIR)/build/lane_1066/views
LANE_GDS = $(REPO_DIR)/build/lane_1066/results/ihp-sg13g2/lane/base/6_final.gds

# INPUTS
export SYNTH_NETLIST_FILES = $(REPO_DIR)/build/bert_x16/synth/synth.v
export FLOW_SDC = $(REPO_DIR)/constraints/bert/flow.sdc
export SDC_FILE = $(WORK_HOME)/constraints/flow.sdc
export MODE_SDC_DIR = $(REPO_DIR)/constraints/bert

SRAMS = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lef/$(m).lef) $(LANE_VIEWS)/lane.lef
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib) \
  $(LANE_VIEWS)/lane_slow.lib
export ADDITIONAL_FAST_LIBS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib) \
  $(LANE_VIEWS)/lane_fast.lib
export ADDITIONAL_TYP_LIBS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib) \
  $(LANE_VIEWS)/lane_typ.lib
export ADDITIONAL_GDS = $(foreach m,$(SRAMS),$(SRAM_DIR)/gds/$(m).gds) $(LANE_GDS)
export CORNERS = slow fast

# FLOORPLAN
# The 32-bit block's width and its two lower lanes at the same origins, so
# that both lanes' PHY pins, the keep-out and clk stand where they stand
# on the 32-bit block:
#   lanes at y = 5.04 and 694.26, lane 1 up to 1,378.44
#   channel above lane 1, where clk enters: 15.12 um, up to 1,393.56
# The north band above that channel holds what the 32-bit block's band
# holds, in 269.04 um there. The core's north edge is put on the row grid
# with the 32-bit block's margin of 4.44 um to the die, which makes the
# band 1.26 um taller:
#   core  3.78 + 438 x 3.78 = 1,659.42 um
#   die   1,659.42 + 4.44 = 1,663.86 um, band 270.30 um
#   area  2,300.4 x 1,663.86 = 3.828 mm2
export DIE_AREA = 0 0 2300.4 1663.86
export CORE_AREA = 4.8 3.78 2295.6 1659.42
export PLACE_SITE = CoreSite

# Lane 1's own blockage fixes the keep-out: it stands where the 32-bit
# block's does, no longer a third of the way up the die.
export KEEPOUT_AREA = 0 887 250 1137
export LANE_ORIGINS = 20.16 5.04 20.16 694.26
export CLOCK_CHANNEL = 15.12
export MACRO_HALO = 1
export SRAM_HALO = 20
export SRAM_PIN_GAP = 10

export FOOTPRINT_TCL = $(X16_FLOW)/footprint.tcl
export LOAD_ADDITIONAL_FILES = 0
export POST_FLOORPLAN_TCL = $(TOP_FLOW)/floorplan.tcl
export TAPCELL_TCL = $(COMMON_FLOW)/tapcell.tcl
export MAKE_TRACKS = $(COMMON_FLOW)/tracks.tcl
export FASTROUTE_TCL = $(COMMON_FLOW)/fastroute.tcl

# POWER GRID
export PDN_TCL = $(TOP_FLOW)/pdn.tcl
export POST_PDN_TCL = $(TOP_FLOW)/post_pdn.tcl

# PLACEMENT
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(X16_FLOW)/scan.tcl
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PLACE_DENSITY = 0.45
export POST_DETAIL_PLACE_TCL = $(COMMON_FLOW)/placed.tcl

# CLOCK TREE
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 700
export CTS_MAX_SKEW = 0.15
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
  -sink_clustering_size $(CTS_CLUSTER_SIZE) -distance_between_buffers $(CTS_BUF_DISTANCE) \
  -max_skew $(CTS_MAX_SKEW) -clk_nets {clk_registers clk_ctrl_gated}
export PRE_CTS_TCL = $(X16_FLOW)/pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(X16_FLOW)/post_cts.tcl
# The lanes' mean register arrival behind their clk pin at the slow corner (lane_1066's own sign-off
# run, figure clock_arrival_clk_core_func_slow, 1.269 ns), and about one sg13g2_buf_8 stage.
export LANE_CLOCK_INSERTION = 1.269
export CLOCK_BALANCE_STEP = 0.08

# TIMING REPAIR
# The grade's settings: SRAMs four cells up the tree, slow-corner wire
# capacitance as the sign-off extracts it, and the planned leads.
export SRAM_CLOCK_LEAD_CELLS = 4
export HOLD_SLACK_MARGIN = 0.1
export SETUP_SLACK_MARGIN = 0.3
export SLOW_WIRE_CAP_SCALE = 1.12
export PLANNED_SRAM_LEAD = 0.5
export PLANNED_GATE_LEAD = 0.55

# SPARE CELLS
export SPARE_CELLS = $(REPO_DIR)/spare/spares.tcl
export SPARE_PITCH = 150
export SPARE_MIN_CELLS = 20

# ROUTING
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal2
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/global_route.tcl

# FINISH
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8

include $(COMMON_FLOW)/targets.mk
