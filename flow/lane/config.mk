export DESIGN_NAME = lane
export PLATFORM = ihp-sg13g2

REPO_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
LANE_FLOW := $(REPO_DIR)/flow/lane
COMMON_FLOW := $(REPO_DIR)/flow/common
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# SPEED GRADE
# SPEED_GRADE=1066 builds the 1,066 MT/s grade (core clock 7.5 ns; the constraints take the period
# from SPEED_GRADE) in folders of its own, from the grade's synthesis.
# Settings that only the grade takes are set here and under GRADE SETTINGS below; the 1,000 MT/s
# grade's build reads none of them.
export SPEED_GRADE ?= 1000
ifeq ($(SPEED_GRADE),1066)
export WORK_HOME = $(REPO_DIR)/build/lane_1066
export SYNTH_NETLIST_FILES = $(REPO_DIR)/build/lane_1066/synth/synth.v
endif

export WORK_HOME ?= $(REPO_DIR)/build/lane
export NUM_CORES = 4

# INPUTS
export SYNTH_NETLIST_FILES ?= $(REPO_DIR)/build/lane/synth/synth.v
# The stock flow copies its SDC into the results, where the constraints'
# own relative source would fail, so it reads a line that sources them.
export FLOW_SDC ?= $(REPO_DIR)/constraints/lane/flow.sdc
export SDC_FILE = $(WORK_HOME)/constraints/flow.sdc

SRAMS = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)
export ADDITIONAL_GDS = $(foreach m,$(SRAMS),$(SRAM_DIR)/gds/$(m).gds)
export CORNERS = slow fast

# FLOORPLAN
# The lane is 179 rows of 3.78 um (676.62 um) with one row of margin above
# and below, and 1.92 um at the sides for pin access. Its core width comes
# from the synthesized netlist at 62% utilization over the core less the
# keep-out and the bank channels:
#   standard cells           499,057 um2 (26,213 cells)
#   pattern SRAM             784.48 x 191.34 = 150,102 um2
#   four map banks           4 x 419.95 x 136.97 = 230,082 um2
#   (499,057 + 380,185) / 0.62 = 1,418,132 um2
#   keep-out 250 x 250 = 62,500 um2, bank channels 3 x 20 x 136.97 = 8,218 um2
#   core 1,488,850 / 676.62 = 2,200.4 um, rounded up to 2,200.80 (4,585 sites)
export DIE_AREA = 0 0 2204.64 684.18
export CORE_AREA = 1.92 3.78 2202.72 680.4
export PLACE_SITE = CoreSite

# The top stacks the lanes from y = 5.04 with lane 1 at 694.26 um. The die's
# keep-out is centred a third of the die height up (3,036 / 3 = 1,012 um),
# which is 317.74 um up lane 1.
export KEEPOUT_AREA = 0 192.74 250 442.74
export MACRO_HALO = 20

export FOOTPRINT_TCL = $(LANE_FLOW)/pins.tcl
export LOAD_ADDITIONAL_FILES = 0
export MACRO_PLACEMENT_TCL = $(LANE_FLOW)/macros.tcl
export POST_FLOORPLAN_TCL = $(LANE_FLOW)/floorplan.tcl
export TAPCELL_TCL = $(COMMON_FLOW)/tapcell.tcl
export MAKE_TRACKS = $(COMMON_FLOW)/tracks.tcl
export FASTROUTE_TCL = $(COMMON_FLOW)/fastroute.tcl

# POWER GRID
export PDN_TCL = $(LANE_FLOW)/pdn.tcl
export POST_PDN_TCL = $(COMMON_FLOW)/write_floorplan_def.tcl

# PLACEMENT
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(LANE_FLOW)/scan.tcl
export POST_GLOBAL_PLACE_TCL = $(COMMON_FLOW)/port_buffers.tcl
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PLACE_DENSITY = 0.60
export POST_DETAIL_PLACE_TCL = $(COMMON_FLOW)/placed.tcl

# CLOCK TREE
# The kit's fanout limit of 8 holds on clock nets too, so clusters stay at
# 8 sinks. With 160 um between buffers the tree was 22 levels deep, with
# 1.9 ns of latency; at 700 um it has 8 levels and 1.1 ns. CTS_ARGS
# replaces the flow's own flags, which are repeated here.
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 700
export CTS_MAX_SKEW = 0.15
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
  -sink_clustering_size $(CTS_CLUSTER_SIZE) -distance_between_buffers $(CTS_BUF_DISTANCE) \
  -max_skew $(CTS_MAX_SKEW)
export PRE_CTS_TCL = $(COMMON_FLOW)/pre_cts.tcl

# The tree's buffers drew about a quarter of the grade's compare power.
# Built to the library's own slew, the tree had 2,276 cells, 67 of them
# sg13g2_buf_16 (35 at leaves of 8 registers or fewer), and 62 ps of slew
# at the registers at the typical corner. With the clock path held to
# 0.19 ns it has 1,208 cells and 98 ps, and the lane's compare power falls
# from 27.80 to 26.57 mW (runs/release_1_8.rst). Sign-off holds clock-pin
# slew to 150 ps at the typical corner.
ifeq ($(SPEED_GRADE),1066)
export CTS_CLOCK_SLEW = 0.19
endif
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(COMMON_FLOW)/post_cts.tcl

# GRADE SETTINGS
# At 1,066 MT/s the 512x64 read leaves about +0.05 ns with the SRAMs
# clocked level with their output flops, so the SRAMs hang at least four
# clock cells higher up the tree. Two cells gave the pattern SRAM only
# 0.14 ns of lead in the gated tree.
ifeq ($(SPEED_GRADE),1066)
export SRAM_CLOCK_LEAD_CELLS = 4
endif

# The tree's SRAM lead (0.62 ns and more at the slow corner) and the
# clock gates' earlier clock (up to 0.52 ns before their registers) are
# planned into the constraints before the tree, so that placement and the
# placed timing see them, at a little less than the tree gives the SRAMs
# and a little more than it gives the gates. The lane's repair estimates
# the slow corner's wires with the sign-off's factor, as the top's does.
ifeq ($(SPEED_GRADE),1066)
export PLANNED_SRAM_LEAD = 0.5
export PLANNED_GATE_LEAD = 0.55
export SLOW_WIRE_CAP_SCALE = 1.12
endif

# Spare cells for metal-only fixes (spare/spares.tcl) go in once the chains
# are stitched, on a grid over the standard-cell area.
ifeq ($(SPEED_GRADE),1066)
export SPARE_CELLS = $(REPO_DIR)/spare/spares.tcl
export SPARE_PITCH = 145
endif

# The SRAMs' data and mask inputs need up to 1.1 ns of hold at the slow
# corner, and a margin of 0.1 ns covers them at both corners.
export HOLD_SLACK_MARGIN = 0.1

# ROUTING
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export PRE_GLOBAL_ROUTE_TCL = $(COMMON_FLOW)/global_route.tcl

# FINISH
# Decap cells break the kit's rule M1.b, so only fill cells go in.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8

# VIEWS
export ABSTRACT_SOURCE ?= 3_place
export VIEWS_SDC ?= $(REPO_DIR)/constraints/lane/views.sdc

include $(COMMON_FLOW)/targets.mk
