# HAND-OFF VIEWS
# The views of the top for the chip, from the routed builds of both levels and their sign-off runs, in the
# folders of the speed grade (handoff/grade.mk). The top's views are named after its module (bert, or
# bert_x16 with GRADE=x16).
include handoff/grade.mk
PYTHON_EXE ?= python3
KIT_PLATFORM = $(FLOW_HOME)/platforms/ihp-sg13g2
TECH_LEF = $(KIT_PLATFORM)/lef/sg13g2_tech.lef
SRAM_REF = $(KIT_REF)/sg13g2_sram

# The keep-out comes from the top's floorplan settings.
KEEPOUT = $(shell sed -n 's/^export KEEPOUT_AREA = //p' flow/$(TOP)/config.mk)
KEEPOUT_OPEN = Metal1 Metal2 Metal3 Metal4 Metal5
KEEPOUT_GDS = 126 133 134 189 # TopMetal1, TopVia2, TopMetal2, prBoundary
# Only the supply straps may use these inside the keep-out (TopMetal1, TopVia2, TopMetal2).
KEEPOUT_STRAPS = 126 133 134

CELL_CORNER_slow = slow_1p08V_125C
CELL_CORNER_typ = typ_1p20V_25C
CELL_CORNER_fast = fast_1p32V_m40C
SRAM_CORNER_slow = slow_1p08V_125C
SRAM_CORNER_typ = typ_1p20V_25C
SRAM_CORNER_fast = fast_1p32V_m55C
HANDOFF_CORNERS = slow typ fast
corner_libs = $(KIT_PLATFORM)/lib/sg13g2_stdcell_$(CELL_CORNER_$(1)).lib \
  $(foreach macro,$(MACROS_bert),$(SRAM_REF)/lib/$(macro)_$(SRAM_CORNER_$(1)).lib) \
  $(LANE_VIEWS)/lane_$(1).lib

.PHONY: handoff handoff-gds handoff-lef handoff-lib handoff-netlist handoff-spef \
  handoff-pin-order handoff-views-check handoff-readback handoff-manifest handoff-fault

# The manifest comes last, once every view and check is written.
handoff: handoff-gds handoff-lef handoff-lib handoff-netlist handoff-spef \
    handoff-pin-order handoff-views-check handoff-readback handoff-sdc handoff-sta handoff-scan \
    $(if $(SUFFIX),handoff-spares)
	$(MAKE) handoff-manifest

# SPARE CELLS
# The 1,066 MT/s grade and the derivative hand off each level's spare report, the placement of every
# spare, which a metal fix on the chip starts from.
.PHONY: handoff-spares
handoff-spares:
	rm -rf $(HANDOFF)/spares
	mkdir -p $(HANDOFF)/spares
	$(MAKE) spare-report SPARE_DIR=$(HANDOFF)/spares
	rm $(HANDOFF)/spares/lane.log $(HANDOFF)/spares/bert.log

# GDS
# The flow's final GDS of the top is merged already. Each macro in it is compared with its own
# layout, and the file is handed off unchanged. A lane holds its pattern SRAM and four map banks, and
# the top its program and results SRAMs.
SRAM_COUNT_RM_IHPSG13_1P_512x64_c2_bm_bist = $(if $(filter x16,$(GRADE)),3,5)
SRAM_COUNT_RM_IHPSG13_1P_256x32_c2_bm_bist = 1
SRAM_COUNT_RM_IHPSG13_2P_256x16_c2_bm_bist = $(if $(filter x16,$(GRADE)),8,16)
GDS_MACROS = lane=$(call results,lane)/6_final.gds:$(LANES) \
  $(foreach macro,$(MACROS_bert),$(macro)=$(SRAM_REF)/gds/$(macro).gds:$(SRAM_COUNT_$(macro)))
KIT_EMPTY_CELLS = ^RM_IHPSG13_[12]P_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)$$

handoff-gds:
	rm -rf $(HANDOFF)/gds
	mkdir -p $(HANDOFF)/gds $(HANDOFF)/reports
	$(PYTHON_EXE) handoff/gds.py $(call results,bert)/6_final.gds $(HANDOFF)/gds/$(TOP).gds --top $(TOP) \
	    $(foreach macro,$(GDS_MACROS),--macro $(macro)) --allow-empty '$(KIT_EMPTY_CELLS)' \
	    | tee $(HANDOFF)/reports/gds.rpt

# LEF
# The abstract obstructs every layer that the top uses, but for Metal1 to Metal5 over the keep-out.
handoff-lef:
	rm -rf $(HANDOFF)/lef
	mkdir -p $(HANDOFF)/lef $(HANDOFF_WORK)
	ODB=$(call results,bert)/6_final.odb OUT=$(HANDOFF_WORK)/$(TOP)_full.lef \
	    $(OPENROAD_EXE) -exit handoff/abstract.tcl > $(HANDOFF_WORK)/abstract.log 2>&1
	python3 handoff/keepout_lef.py $(HANDOFF_WORK)/$(TOP)_full.lef $(HANDOFF)/lef/$(TOP).lef \
	    --keepout $(KEEPOUT) --layers $(KEEPOUT_OPEN)
	cp $(LANE_VIEWS)/lane.lef $(HANDOFF)/lef/lane.lef

# LIBERTY
# One session a corner, from the functional constraints without driving cells and the sign-off
# run's parasitics of that corner. The constraints take the grade's core period from SPEED_GRADE.
handoff-lib: $(addprefix handoff-lib-,$(HANDOFF_CORNERS))

handoff-lib-%:
	mkdir -p $(HANDOFF)/lib $(HANDOFF_WORK)
	rm -f $(HANDOFF)/lib/$(TOP)_$*.lib $(HANDOFF)/lib/lane_$*.lib
	$(grade_env) CORNER=$* DESIGN=$(TOP) LIBS="$(call corner_libs,$*)" ODB=$(call results,bert)/6_final.odb \
	SDC=constraints/bert/views.sdc SPEF=$(call signoff_run,bert)/parasitics/$(CELL_CORNER_$*).spef \
	OUT=$(HANDOFF)/lib/$(TOP)_$*.lib \
	    $(OPENROAD_EXE) -threads 1 -exit handoff/timing_model.tcl > $(HANDOFF_WORK)/lib_$*.log 2>&1 \
	    || { tail -20 $(HANDOFF_WORK)/lib_$*.log; exit 1; }
	cp $(LANE_VIEWS)/lane_$*.lib $(HANDOFF)/lib/

# NETLISTS
handoff-netlist:
	rm -rf $(HANDOFF)/netlist
	mkdir -p $(HANDOFF)/netlist $(HANDOFF_WORK)
	for level in lane:$(call results,lane) $(TOP):$(call results,bert); do \
	  results=$${level#*:}; level=$${level%%:*}; \
	  ODB=$$results/6_final.odb \
	  OUT=$(HANDOFF)/netlist/$$level.v OUT_PG=$(HANDOFF)/netlist/$${level}_pg.v \
	    $(OPENROAD_EXE) -exit handoff/netlist.tcl > $(HANDOFF_WORK)/netlist_$$level.log 2>&1 \
	    || { tail -20 $(HANDOFF_WORK)/netlist_$$level.log; exit 1; }; \
	done

# PARASITICS
# The sign-off runs' own extraction of each corner, taken only if the runs read the layouts that
# are handed off.
SPEF_CORNERS = $(foreach corner,$(HANDOFF_CORNERS),--corner $(corner)=$(CELL_CORNER_$(corner)))
SIGNOFF_INPUTS_lane = $(call results,lane)/6_final.def $(call results,lane)/6_final.gds
SIGNOFF_INPUTS_bert = $(call results,bert)/6_final.def $(call results,bert)/6_final.gds \
  $(call results,lane)/6_final.gds $(LANE_VIEWS)/lane.lef \
  $(foreach corner,$(HANDOFF_CORNERS),$(LANE_VIEWS)/lane_$(corner).lib)

handoff-spef:
	rm -rf $(HANDOFF)/spef
	mkdir -p $(HANDOFF)/spef $(HANDOFF)/reports
	python3 handoff/spef.py lane --signoff $(call signoff_run,lane) --out $(HANDOFF)/spef $(SPEF_CORNERS) \
	    $(addprefix --input ,$(SIGNOFF_INPUTS_lane)) | tee $(HANDOFF)/reports/spef.rpt
	python3 handoff/spef.py $(TOP) --signoff $(call signoff_run,bert) --out $(HANDOFF)/spef $(SPEF_CORNERS) \
	    $(addprefix --input ,$(SIGNOFF_INPUTS_bert)) | tee -a $(HANDOFF)/reports/spef.rpt

# CHECKS
# The pin order's section of the top is "Top" for bert and the module's name for bert_x16.
PIN_ORDER_TOP = $(if $(filter x16,$(GRADE)),$(TOP),top)
handoff-pin-order: handoff-lef
	mkdir -p $(HANDOFF)/reports
	python3 handoff/check_pin_order.py doc/pin_order.rst --lef lane=$(HANDOFF)/lef/lane.lef \
	    --lef $(PIN_ORDER_TOP)=$(HANDOFF)/lef/$(TOP).lef | tee $(HANDOFF)/reports/pin_order.rpt

handoff-views-check: handoff-lef handoff-lib
	mkdir -p $(HANDOFF)/reports
	python3 handoff/check_views.py \
	    $(foreach level,lane $(TOP),--level $(HANDOFF)/lef/$(level).lef $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/lib/$(level)_$(corner).lib)) \
	    | tee $(HANDOFF)/reports/views.rpt

# The abstract as the chip reads it and the GDS, against the routed DEF. The lane's GDS is the one
# merged into the top.
def_lefs = $(TECH_LEF) $(KIT_PLATFORM)/lef/sg13g2_stdcell.lef \
  $(foreach macro,$(MACROS_$(1)),$(SRAM_REF)/lef/$(macro).lef) $(if $(filter bert,$(1)),$(LANE_VIEWS)/lane.lef)
READBACK_GDS_lane = $(call results,lane)/6_final.gds
READBACK_GDS_bert = $(HANDOFF)/gds/$(TOP).gds
KEEPOUT_ARGS_bert = --keepout $(KEEPOUT) --open-layers $(KEEPOUT_OPEN) --keepout-gds $(KEEPOUT_GDS) \
  --strap-gds $(KEEPOUT_STRAPS)
read_lef = TECH_LEF=$(TECH_LEF) LEF=$(1) OUT=$(2) openroad -no_init -exit handoff/read_lef.tcl > $(2).log 2>&1
read_gds = $(PYTHON_EXE) handoff/read_gds.py $(1) $(2) --map $(KIT_PLATFORM)/sg13g2.map \
  $(if $(3),--keepout $(KEEPOUT) --nets $(KEEPOUT_STRAPS))
readback = $(PYTHON_EXE) handoff/readback.py --lef $(2) --def $(HANDOFF_WORK)/def_$(1).txt --gds $(3) $(KEEPOUT_ARGS_$(1))

handoff-readback: handoff-readback-lane handoff-readback-bert

handoff-readback-%: handoff-lef handoff-gds
	mkdir -p $(HANDOFF)/reports $(HANDOFF_WORK)
	LEFS="$(call def_lefs,$*)" DEF=$(call results,$*)/6_final.def OUT=$(HANDOFF_WORK)/def_$*.txt \
	    openroad -no_init -exit handoff/read_def.tcl > $(HANDOFF_WORK)/def_$*.log 2>&1
	$(call read_lef,$(HANDOFF)/lef/$(call level_module,$*).lef,$(HANDOFF_WORK)/lef_$*.txt)
	$(call read_gds,$(READBACK_GDS_$*),$(HANDOFF_WORK)/gds_$*.txt,$(KEEPOUT_ARGS_$*))
	$(call readback,$*,$(HANDOFF_WORK)/lef_$*.txt,$(HANDOFF_WORK)/gds_$*.txt) | tee $(HANDOFF)/reports/readback_$*.rpt

# MANIFEST
HANDOFF_OWN = gds/$(TOP).gds lef/$(TOP).lef lef/lane.lef \
  $(foreach level,$(TOP) lane,$(foreach corner,$(HANDOFF_CORNERS),lib/$(level)_$(corner).lib spef/$(level)_$(corner).spef)) \
  netlist/$(TOP).v netlist/lane.v netlist/$(TOP)_pg.v netlist/lane_pg.v \
  reports/gds.rpt reports/spef.rpt reports/pin_order.rpt reports/views.rpt reports/readback_lane.rpt reports/readback_bert.rpt \
  $(foreach mode,func mbist shift,$(foreach corner,slow fast,sdc/$(TOP)_$(mode)_$(corner).sdc)) scan/$(TOP).stil \
  $(if $(SUFFIX),spares/lane_spares.rpt spares/bert_spares.rpt)

# The manifest names the grade, its clocks and the folders that the set was made from, and for the
# derivative its speed grade, top module and lane count.
MANIFEST_GRADE = $(strip --grade $(GRADE) $(if $(filter x16,$(GRADE)),--speed $(SPEED) --top $(TOP) --lanes $(LANES)))
HANDOFF_SOURCES = $(call results,lane) $(call results,bert) $(LANE_VIEWS) $(call signoff_run,lane) \
  $(call signoff_run,bert) $(FLAT_DIR)

handoff-manifest:
	python3 handoff/manifest.py $(HANDOFF) --require $(HANDOFF_OWN) $(MANIFEST_GRADE) --period $(PERIOD) \
	    $(addprefix --source ,$(HANDOFF_SOURCES))

# FAULTS
# Each check must reject a bad input, made from the built set by a change in tests/cases/handoff:
# the pin order two pins exchanged and a pin on the wrong layer, the read-back a LEF pin moved, a
# LEF of the wrong size, a LEF obstruction in the keep-out, a GDS of the wrong size, a GDS pin moved
# and a signal's TopMetal1 wire with a via's TopVia2 cut and TopMetal2 pad between the straps in the
# keep-out, the merge check an SRAM changed and a second top cell (on that SRAM alone, to save time),
# the views check a fast view copied from the slow one, and the parasitics a sign-off report of
# another layout. The derivative's cases of the wrong size are its own (tests/cases/x16/handoff), for
# its die and top cell.
HANDOFF_CASES = tests/cases/handoff
fault_lef = python3 handoff/mutate.py lef $(HANDOFF)/lef/$(TOP).lef $(call test_case,handoff/$(1).txt) $(HANDOFF_FAULT)/$(1).lef
fault_gds = $(PYTHON_EXE) handoff/mutate.py gds $(HANDOFF)/gds/$(TOP).gds $(call test_case,handoff/$(1).txt) $(HANDOFF_FAULT)/$(1).gds
expect_fail = if $(2) > $(HANDOFF_FAULT)/$(1).rpt 2>&1; then echo "passed on $(1)"; exit 1; fi; \
  grep -F -e '$(3)' $(HANDOFF_FAULT)/$(1).rpt
pin_order_fault = $(call fault_lef,$(1)); \
  $(call expect_fail,$(1),python3 handoff/check_pin_order.py doc/pin_order.rst --lef $(PIN_ORDER_TOP)=$(HANDOFF_FAULT)/$(1).lef,$(2))
lef_fault = $(call fault_lef,$(1)); $(call read_lef,$(HANDOFF_FAULT)/$(1).lef,$(HANDOFF_FAULT)/$(1).txt); \
  $(call expect_fail,$(1),$(call readback,bert,$(HANDOFF_FAULT)/$(1).txt,$(HANDOFF_WORK)/gds_bert.txt),$(2))
gds_fault = $(call fault_gds,$(1)); $(call read_gds,$(HANDOFF_FAULT)/$(1).gds,$(HANDOFF_FAULT)/$(1).txt,keepout); \
  $(call expect_fail,$(1),$(call readback,bert,$(HANDOFF_WORK)/lef_bert.txt,$(HANDOFF_FAULT)/$(1).txt),$(2))

handoff-fault:
	test -f $(HANDOFF)/MANIFEST -a -f $(HANDOFF_WORK)/def_bert.txt || { echo "no hand-off set: make handoff first"; exit 1; }
	rm -rf $(HANDOFF_FAULT)
	mkdir -p $(HANDOFF_FAULT)
	$(call pin_order_fault,lef_pins_exchanged,FAIL $(PIN_ORDER_TOP) west edge order differs at position 3)
	$(call pin_order_fault,lef_pin_layer,FAIL $(PIN_ORDER_TOP) s_axi_rdata[0]: on Metal3)
	$(call lef_fault,lef_pin_moved,FAIL pin s_axi_wdata[5]: Metal4 shapes differ between the LEF and the DEF)
	$(call lef_fault,lef_wrong_size,FAIL DEF die)
	$(call lef_fault,lef_keepout_blocked,FAIL LEF obstruction on Metal4 inside the keep-out)
	$(call gds_fault,gds_wrong_size,FAIL GDS bbox)
	$(call gds_fault,gds_pin_moved,FAIL pin phy_rd_data[100]: Metal3 shapes differ between the LEF and the GDS)
	$(call gds_fault,gds_signal_in_keepout,FAIL GDS shapes off the supply inside the keep-out on 126/0: 1)
	grep -F "on 126/0: 1 (phy_rd_data[100] at (90.180, 879.180) to (91.820, 1144.820))" $(HANDOFF_FAULT)/gds_signal_in_keepout.rpt
	grep -F "FAIL GDS shapes off the supply inside the keep-out on 133/0: 1 (no net at (90.550, 1054.550)" \
	    $(HANDOFF_FAULT)/gds_signal_in_keepout.rpt
	grep -F "FAIL GDS shapes off the supply inside the keep-out on 134/0: 1 (no net at (90.050, 1054.050)" \
	    $(HANDOFF_FAULT)/gds_signal_in_keepout.rpt

	$(call fault_gds,gds_merge_broken)
	$(call expect_fail,gds_merge_broken,$(PYTHON_EXE) handoff/gds.py $(HANDOFF_FAULT)/gds_merge_broken.gds \
	    $(HANDOFF_FAULT)/unused.gds --top $(TOP) --macro $(filter RM_IHPSG13_1P_256x32%,$(GDS_MACROS)) \
	    --allow-empty '$(KIT_EMPTY_CELLS)',differs from)
	grep -F "expected $(TOP) alone" $(HANDOFF_FAULT)/gds_merge_broken.rpt

	mkdir -p $(HANDOFF_FAULT)/lib
	cp $(HANDOFF)/lib/$(TOP)_slow.lib $(HANDOFF_FAULT)/lib/$(TOP)_fast.lib
	$(call expect_fail,views_fast_from_slow,python3 handoff/check_views.py --level $(HANDOFF)/lef/$(TOP).lef \
	    $(HANDOFF)/lib/$(TOP)_slow.lib $(HANDOFF)/lib/$(TOP)_typ.lib $(HANDOFF_FAULT)/lib/$(TOP)_fast.lib,not rising from fast to slow)

	mkdir -p $(HANDOFF_FAULT)/signoff_bert
	sed 's|@DEF@|$(call results,bert)/6_final.def|' $(HANDOFF_CASES)/signoff_report_changed.json > $(HANDOFF_FAULT)/signoff_bert/report.json
	ln -s $(abspath $(call signoff_run,bert))/parasitics $(HANDOFF_FAULT)/signoff_bert/parasitics
	mkdir -p $(HANDOFF_FAULT)/spef
	$(call expect_fail,spef_other_layout,python3 handoff/spef.py $(TOP) --signoff $(HANDOFF_FAULT)/signoff_bert \
	    --out $(HANDOFF_FAULT)/spef $(SPEF_CORNERS) --input $(call results,bert)/6_final.def,changed since the sign-off run)
	test -z "$$(ls $(HANDOFF_FAULT)/spef)"
