export DESIGN_NAME = bert
export PLATFORM = ihp-sg13g2

REPO_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
TOP_FLOW := $(REPO_DIR)/flow/bert
COMMON_FLOW := $(REPO_DIR)/flow/common
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
LANE_VIEWS ?= $(REPO_DIR)/build/lane/views

# SPEED GRADE
# SPEED_GRADE=1066 builds the 1,066 MT/s grade (core clock 7.5 ns; the constraints take the period
# from SPEED_GRADE) in folders of its own, from the grade's synthesis, with the lane of the same grade.
# Settings that only the grade takes are set here and under GRADE SETTINGS below; the 1,000 MT/s
# grade's build reads none of them.
export SPEED_GRADE ?= 1000
ifeq ($(SPEED_GRADE),1066)
export WORK_HOME = $(REPO_DIR)/build/bert_1066
export SYNTH_NETLIST_FILES = $(REPO_DIR)/build/bert_1066/synth/synth.v
LANE_VIEWS = $(REPO_DIR)/build/lane_1066/views
LANE_GDS = $(REPO_DIR)/build/lane_1066/results/ihp-sg13g2/lane/base/6_final.gds
endif

export WORK_HOME ?= $(REPO_DIR)/build/bert
export NUM_CORES = 4

# INPUTS
export SYNTH_NETLIST_FILES ?= $(REPO_DIR)/build/bert/synth/synth.v
# The stock flow copies its SDC into the results, where the constraints'
# own relative source would fail, so it reads a line that sources them.
export FLOW_SDC ?= $(REPO_DIR)/constraints/bert/flow.sdc
export SDC_FILE = $(WORK_HOME)/constraints/flow.sdc

# The lane enters as its abstract and one timing view a corner, each
# written from the lane's layout in a session of its own.
SRAMS = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lef/$(m).lef) $(LANE_VIEWS)/lane.lef
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib) \
  $(LANE_VIEWS)/lane_slow.lib
export ADDITIONAL_FAST_LIBS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib) \
  $(LANE_VIEWS)/lane_fast.lib
export ADDITIONAL_TYP_LIBS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib) \
  $(LANE_VIEWS)/lane_typ.lib
export ADDITIONAL_GDS = $(foreach m,$(SRAMS),$(SRAM_DIR)/gds/$(m).gds)
export CORNERS = slow fast

# FLOORPLAN
# Four lanes of 2,204.64 x 684.18 um stand in a column at x = 20.16, which
# leaves a 15 um strip of rows at the west edge for the port buffers.
# Channels of about 5 um separate lanes 0 and 1 and lanes 2 and 3, and about
# 15 um lanes 1 and 2, where clk enters. Lane origins are on the 0.42 um
# Metal3 track grid, so that every die pin lines up with its lane pin:
#   lanes at y = 5.04, 694.26, 1393.56 and 2082.78, lane 3 up to 2,766.96
# The spine east of the lanes carries about 155 nets at its north end. At
# 60% of the Metal2 and Metal4 tracks (0.48 um pitch) they need
# 155 / 0.6 / 2 x 0.48 = 62 um; the spine's rows are 70.8 um wide, the rest
# holding the lane port registers under those wires.
#   width  20.16 + 2,204.64 + 70.8 + 4.8 = 2,300.4 um
# The north band above lane 3 holds the program and results SRAMs along the
# north edge, pins facing south, with the control logic below and beside
# them. The area limit of 7 mm2 then sets the height, with a ratio of 1.32:
#   height 3,036 um, area 2,300.4 x 3,036 = 6.984 mm2
#   band 3,036 - 2,766.96 = 269 um, 73 um of it below the program SRAM
export DIE_AREA = 0 0 2300.4 3036.0
export CORE_AREA = 4.8 3.78 2295.6 3031.56
export PLACE_SITE = CoreSite

# The keep-out is centred a third of the die height up the west edge
# (1,012 um), which falls on lane 1 and its own blockage.
export KEEPOUT_AREA = 0 887 250 1137
export LANE_ORIGINS = 20.16 5.04 20.16 694.26 20.16 1393.56 20.16 2082.78
export MACRO_HALO = 1
export SRAM_HALO = 20
export SRAM_PIN_GAP = 10

export FOOTPRINT_TCL = $(TOP_FLOW)/footprint.tcl
export LOAD_ADDITIONAL_FILES = 0
export POST_FLOORPLAN_TCL = $(TOP_FLOW)/floorplan.tcl
export TAPCELL_TCL = $(COMMON_FLOW)/tapcell.tcl
export MAKE_TRACKS = $(COMMON_FLOW)/tracks.tcl
export FASTROUTE_TCL = $(COMMON_FLOW)/fastroute.tcl

# POWER GRID
export PDN_TCL = $(TOP_FLOW)/pdn.tcl
export POST_PDN_TCL = $(TOP_FLOW)/post_pdn.tcl

# PLACEMENT
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(TOP_FLOW)/scan.tcl
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PLACE_DENSITY = 0.45
export POST_DETAIL_PLACE_TCL = $(COMMON_FLOW)/placed.tcl

# CLOCK TREE
# A trunk and the lane branches are built by hand (pre_cts.tcl), and the
# tree builder makes the registers' tree below the trunk and the control
# clock gate, with the lane's settings.
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 700
export CTS_MAX_SKEW = 0.15
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
  -sink_clustering_size $(CTS_CLUSTER_SIZE) -distance_between_buffers $(CTS_BUF_DISTANCE) \
  -max_skew $(CTS_MAX_SKEW) -clk_nets {clk_registers clk_ctrl_gated}
export PRE_CTS_TCL = $(TOP_FLOW)/pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TOP_FLOW)/post_cts.tcl

# GRADE SETTINGS
# At 1,066 MT/s the 512x64 read leaves about +0.05 ns with the SRAMs
# clocked level with their output flops. The top's registers sit 2.3 ns
# down the tree, whose unshared part takes more of the derates than in the
# lane: two cells of lead gave the program SRAM +0.27 ns, so the SRAMs
# hang at least four cells up.
ifeq ($(SPEED_GRADE),1066)
export SRAM_CLOCK_LEAD_CELLS = 4
endif
export HOLD_SLACK_MARGIN = 0.1

# At 7.5 ns the sign-off's extraction, with wire capacitance 12% over the
# flow's at the slow corner, read the top's register read paths up to
# 0.62 ns slower than the flow did. The grade's repair estimates the slow
# corner's wires with the same factor and keeps 0.3 ns of setup margin.
ifeq ($(SPEED_GRADE),1066)
export SETUP_SLACK_MARGIN = 0.3
export SLOW_WIRE_CAP_SCALE = 1.12
endif

# The lanes' mean register arrival behind their clk pin at the slow corner
# (lane_1066's sign-off figure clock_arrival_clk_core_func_slow, 1.269 ns),
# against which the top's registers are balanced after the tree, in steps of
# about one sg13g2_buf_8. A top that stands off its lanes misses hold at the
# lane ports in flat timing (phy_ca by 18 ps with the top 0.19 ns early).
ifeq ($(SPEED_GRADE),1066)
export LANE_CLOCK_INSERTION = 1.269
export CLOCK_BALANCE_STEP = 0.08
endif

# The SRAM lead and the clock gates' earlier clock, planned into the
# constraints before the tree as in the lane. The top's tree puts some
# gates up to 0.58 ns ahead of their registers, a little more than the
# plan's 0.55 ns, and the flat timing's gate class judges the result.
ifeq ($(SPEED_GRADE),1066)
export PLANNED_SRAM_LEAD = 0.5
export PLANNED_GATE_LEAD = 0.55
endif

# Spare cells for metal-only fixes (spare/spares.tcl) along the spine and
# over the north band's logic, in grid squares of at least SPARE_MIN_CELLS
# placed cells.
ifeq ($(SPEED_GRADE),1066)
export SPARE_CELLS = $(REPO_DIR)/spare/spares.tcl
export SPARE_PITCH = 150
export SPARE_MIN_CELLS = 20
endif

# ROUTING
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal2
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/global_route.tcl

# FINISH
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
LANE_GDS ?= $(REPO_DIR)/build/lane/results/ihp-sg13g2/lane/base/6_final.gds
export ADDITIONAL_GDS += $(LANE_GDS)

include $(COMMON_FLOW)/targets.mk
