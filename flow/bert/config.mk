export DESIGN_NAME = bert
export PLATFORM = ihp-sg13g2

REPO_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
TOP_FLOW := $(REPO_DIR)/flow/bert
COMMON_FLOW := $(REPO_DIR)/flow/common
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
LANE_VIEWS ?= $(REPO_DIR)/build/lane/views

export WORK_HOME ?= $(REPO_DIR)/build/bert
export NUM_CORES ?= 4

# INPUTS
export SYNTH_NETLIST_FILES ?= $(REPO_DIR)/build/bert/synth/synth.v
export SDC_FILE ?= $(REPO_DIR)/constraints/bert/flow.sdc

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
# Four lanes of 2,210.4 x 684.18 um stand in a column at x = 20.16, which
# leaves a 20 um strip at the west edge for the port buffers. Channels of
# about 10 um separate lanes 0 and 1 and lanes 2 and 3, and about 20 um
# lanes 1 and 2, where clk enters. Lane origins are on the 0.48 um Metal3
# grid, so that every die pin lines up with its lane pin:
#   lanes at y = 10.08, 704.64, 1409.28 and 2103.84, lane 3 up to 2,788.02
# The spine east of the lanes is 80 um wide. Its north end carries about
# 155 nets on Metal2 and Metal4, which give 2 x 80 / 0.42 = 380 tracks, so
# the nets take about 40% of them and the spine's cells the rest.
#   width  20.16 + 2,210.4 + 80 + 9.84 = 2,320.4 um
# The north band above lane 3 holds the program and results SRAMs along
# the north edge and the control logic beside them. The die height gives
# 1.3:1 and the area limit of 7 mm2:
#   height 3,012 um, area 2,320.4 x 3,012 = 6.989 mm2, ratio 1.298
export DIE_AREA = 0 0 2320.4 3012.0
export CORE_AREA = 4.8 3.78 2315.6 3005.1
export PLACE_SITE = CoreSite

# The keep-out is centred a third of the die height up the west edge
# (1,004 um), which falls on lane 1 and its own blockage.
export KEEPOUT_AREA = 0 879 250 1129
export LANE_ORIGINS = 20.16 10.08 20.16 704.64 20.16 1409.28 20.16 2103.84
export MACRO_HALO = 0
export SRAM_HALO = 20

export FOOTPRINT_TCL = $(TOP_FLOW)/footprint.tcl
export LOAD_ADDITIONAL_FILES = 0
export POST_FLOORPLAN_TCL = $(TOP_FLOW)/floorplan.tcl
export TAPCELL_TCL = $(COMMON_FLOW)/tapcell.tcl

# POWER GRID
export PDN_TCL = $(TOP_FLOW)/pdn.tcl
export POST_PDN_TCL = $(COMMON_FLOW)/write_floorplan_def.tcl

# PLACEMENT
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(TOP_FLOW)/scan.tcl
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PLACE_DENSITY = 0.45
export POST_DETAIL_PLACE_TCL = $(COMMON_FLOW)/placed.tcl

# ROUTING
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal2
export HOLD_SLACK_MARGIN = 0.1

include $(COMMON_FLOW)/targets.mk
