# METAL-ONLY ECO OF THE 1,066 MT/S GRADE
# METAL_ECO names the change; its level and patches, applied in order, are set below.
include tools/metal.mk

METAL_ECO ?= ident
METAL_LEVEL_ident = bert
METAL_PATCHES_ident = metal/revision_1.patch metal/identification.patch
METAL_LEVEL_lane_status = lane
METAL_PATCHES_lane_status = tests/cases/metal_lane_status.patch
METAL_LEVEL_route_trial = lane
METAL_LEVEL_ident_wide = bert
METAL_PATCHES_ident_wide = metal/revision_1.patch tests/cases/metal_ident_wide.patch
METAL_LEVEL_lane_set = lane
METAL_PATCHES_lane_set = build/metal/fault/lane_set.patch
METAL_CONFIG_ident = bert_1066
METAL_CONFIG_lane_status = lane_1066_status

METAL_LEVEL = $(METAL_LEVEL_$(METAL_ECO))
METAL_PATCHES = $(METAL_PATCHES_$(METAL_ECO))
METAL_DIR = build/metal/$(METAL_ECO)
METAL_WORK ?= build/$(METAL_LEVEL)_1066
METAL_VARIANT = metal_$(METAL_ECO)
METAL_BASE = $(METAL_WORK)/results/ihp-sg13g2/$(METAL_LEVEL)/base
METAL_RESULTS = $(METAL_WORK)/results/ihp-sg13g2/$(METAL_LEVEL)/$(METAL_VARIANT)
METAL_REPORTS = $(METAL_WORK)/reports/ihp-sg13g2/$(METAL_LEVEL)/$(METAL_VARIANT)
metal_flow = $(call flow_make,$(METAL_LEVEL)) -f $(CURDIR)/metal/flow.mk SPEED_GRADE=1066 \
    WORK_HOME=$(abspath $(METAL_WORK)) FLOW_VARIANT=$(METAL_VARIANT) METAL_DIR=$(abspath $(METAL_DIR))
metal_libs = $(STDCELL_SLOW_LIB) $(foreach macro,$(MACROS_$(METAL_LEVEL)),$(KIT_REF)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib) \
    $(if $(filter bert,$(METAL_LEVEL)),build/lane_1066/views/lane_slow.lib)
METAL_DERIVE = python3 metal/derive.py
METAL_STAGE_FILES = metal/metal.tcl metal/flow.mk

.PHONY: metal metal-rtl metal-synth metal-derive metal-map metal-connect metal-route metal-fill metal-gds metal-timing

# RTL
# The grade's RTL copy with the ECO's patches in order.
metal-rtl: $(METAL_DIR)/rtl/.patched

$(METAL_DIR)/rtl/.patched: $(POWER_BUILD)/rtl/.patched $(METAL_PATCHES)
	test -n "$(METAL_LEVEL)" || { echo "unknown METAL_ECO '$(METAL_ECO)'"; exit 1; }
	rm -rf $(METAL_DIR)/rtl
	mkdir -p $(METAL_DIR)
	cp -r $(POWER_BUILD)/rtl $(METAL_DIR)/rtl
	rm $(METAL_DIR)/rtl/.patched
	for patch in $(METAL_PATCHES); do patch -p1 --fuzz=0 -d $(METAL_DIR) < $$patch; done
	touch $@

# SYNTHESIS
# The grade's synthesis of the patched copy, with the grade's clock gates and the lane views: the
# sign-off's files.synth, which equiv proves the routed ECO equal to.
metal-synth: $(METAL_DIR)/synth/synth.v

$(METAL_DIR)/synth/synth.v: $(METAL_DIR)/rtl/.patched $(SYNTH_SOURCES)
	mkdir -p $(@D)
	python3 -c 'import json, sys; print("\n".join(f.replace("$(POWER_BUILD)/", "$(METAL_DIR)/") for f in json.load(open(sys.argv[1]))["files"]))' \
	    designs/$(METAL_LEVEL)_1066.json > $(@D)/files.txt
	$(call synth_env,$(METAL_LEVEL)_1066) $(SYNTH) $(METAL_LEVEL) $(@D) $(@D)/files.txt > $(@D)/synth.log 2>&1 \
	    || { tail -20 $(@D)/synth.log; exit 1; }

# DERIVATION
# The changed sinks and the patch's logic against the routed netlist, that logic built again from the
# spare kinds alone, and the patch checked on the layout's netlist against the new one.
metal-derive: $(METAL_DIR)/patch.json

$(METAL_DIR)/patch.json: $(METAL_DIR)/synth/synth.v $(METAL_BASE)/6_final.v metal/derive.py $(METAL_CELL_KINDS)
	$(METAL_DERIVE) logic $(metal_libs) --layout $(METAL_BASE)/6_final.v --new $(METAL_DIR)/synth/synth.v \
	    --logic $(METAL_DIR)/logic.v --logic-json $(METAL_DIR)/logic.json --report $(METAL_DIR)/derive.rpt
	$(call metal_synth,$(METAL_DIR)/logic.v,$(METAL_DIR)/logic_spares.v)
	$(METAL_DERIVE) patch $(metal_libs) --logic-json $(METAL_DIR)/logic.json --mapped $(METAL_DIR)/logic_spares.v \
	    --kinds $(METAL_CELL_KINDS) --patch $@ --report $(METAL_DIR)/patch.rpt

# MAPPING
# Each new cell and register onto the free spare of its kind nearest the pins it joins; the start's
# database copied into the ECO's variant.
metal-map: $(METAL_RESULTS)/metal_1_map.odb

$(METAL_DIR)/connect.tcl: $(METAL_DIR)/patch.json $(METAL_BASE)/6_final.def metal/map.py
	python3 metal/map.py $< $(METAL_BASE)/6_final.v $(METAL_BASE)/6_final.def $(STDCELL_SLOW_LIB) \
	    --tcl $@ --report $(METAL_DIR)/mapping.rpt

$(METAL_RESULTS)/metal_0_start.odb: $(METAL_BASE)/6_final.odb
	mkdir -p $(@D)
	cp $(METAL_BASE)/6_final.sdc $(@D)/metal_0_start.sdc
	cp $(METAL_BASE)/scan_chains.txt $(@D)/scan_chains.txt
	cp $< $@

$(METAL_RESULTS)/metal_1_map.odb: $(METAL_RESULTS)/metal_0_start.odb $(METAL_DIR)/connect.tcl $(METAL_STAGE_FILES)
	$(metal_flow) metal_stage METAL_STAGE=map

# LAYOUT STAGES
metal-connect: $(METAL_RESULTS)/metal_2_connect.odb
metal-route: $(METAL_RESULTS)/metal_3_route.odb
metal-fill: $(METAL_RESULTS)/6_1_fill.odb

$(METAL_RESULTS)/metal_2_connect.odb: $(METAL_RESULTS)/metal_1_map.odb
	$(metal_flow) metal_stage METAL_STAGE=connect

$(METAL_RESULTS)/metal_3_route.odb: $(METAL_RESULTS)/metal_2_connect.odb
	$(metal_flow) metal_stage METAL_STAGE=route

$(METAL_RESULTS)/6_1_fill.odb: $(METAL_RESULTS)/metal_3_route.odb
	$(metal_flow) metal_stage METAL_STAGE=fill

# GDS
# The flow's final report (6_final.odb, DEF, netlist, parasitics) and GDS merge in the ECO's variant.
metal-gds: $(METAL_RESULTS)/6_final.gds

$(METAL_RESULTS)/6_final.gds: $(METAL_RESULTS)/6_1_fill.odb
	$(metal_flow) do-6_report do-gds > $(METAL_DIR)/finish.log 2>&1 || { tail -20 $(METAL_DIR)/finish.log; exit 1; }

# Routed timing of every mode, as for the base.
metal-timing: $(METAL_RESULTS)/6_final.gds
	$(metal_flow) mode_timing TIMING_STAGE=6_final
	python3 scripts/check_timing.py $(METAL_LEVEL) --stage 6_final --hold --reports $(METAL_REPORTS)

# The wire of the nets routed again, in the ECO's DEF and in the start's. The script's output goes to
# a file first: piped into head, the script may still be writing when head exits, and the broken pipe
# then fails the step (the shell runs with pipefail).
.PHONY: metal-wires
metal-wires: $(METAL_RESULTS)/6_final.gds
	python3 metal/wires.py $(METAL_RESULTS)/6_final.def $(METAL_DIR)/touched_nets.txt --start $(METAL_BASE)/6_final.def \
	    --report $(METAL_DIR)/wires.rpt > $(METAL_DIR)/wires.txt
	head -4 $(METAL_DIR)/wires.txt

metal: metal-timing metal-wires

# FLAT TIMING
# The top ECO's flat timing as make flat-timing gives the grade's, with the grade's lane sign-off run
# (build/signoff/lane_1066) and the ECO's own top run in place of the grade's.
METAL_FLAT_RUNS = $(METAL_DIR)/flat_runs
.PHONY: metal-flat
metal-flat:
	test -d build/signoff/lane_1066 -a -d build/signoff/$(METAL_CONFIG_$(METAL_ECO)) \
	    || { echo "the lane's and the ECO's sign-off runs must exist"; exit 1; }
	rm -rf $(METAL_FLAT_RUNS)
	mkdir -p $(METAL_FLAT_RUNS)
	ln -s $(CURDIR)/build/signoff/lane_1066 $(METAL_FLAT_RUNS)/lane_1066
	ln -s $(CURDIR)/build/signoff/$(METAL_CONFIG_$(METAL_ECO)) $(METAL_FLAT_RUNS)/bert_1066
	$(MAKE) GRADE=1066 flat-timing FLAT_SIGNOFF=$(METAL_FLAT_RUNS) FLAT_DIR=$(METAL_DIR)/flat

# IDENTIFICATION
# The released top of the grade: the identification and metal revision 1 on release 1.4's routed top.
# Its routed layout must read the whole word, and its revision register metal revision 1.
METAL_IDENT_RESULTS = build/bert_1066/results/ihp-sg13g2/bert/metal_ident
.PHONY: metal-ident metal-ident-revision
metal-ident:
	$(MAKE) metal METAL_ECO=ident

metal-ident-revision:
	$(MAKE) GRADE=1066 identification-check-routed identification-sim-routed

# LANE TEST CHANGE
# Never released: every item of logic, timing, layout and decks must pass (its bench is left out,
# since the change alters function).
.PHONY: metal-rehearsal-lane
metal-rehearsal-lane:
	$(MAKE) metal METAL_ECO=lane_status
	$(SIGNOFF) signoff/lane_1066_status.toml --only logic,timing,layout,decks -j 4 --out build/signoff/lane_1066_status

# ROUTE TRIAL
# One tie load moved to the next tie of the same value, on a routed lane with or without spares
# (METAL_WORK), through the layout stages: the stages' checks and the router on a change of wires
# that alters no function.
.PHONY: metal-route-trial
metal-route-trial:
	mkdir -p build/metal/route_trial
	cp tests/cases/metal_route_trial.tcl build/metal/route_trial/connect.tcl
	$(MAKE) metal-gds METAL_ECO=route_trial -o build/metal/route_trial/connect.tcl

# FAULT CASES
# The derivation's check must fail on patch logic with one gate of another kind, the map stage on
# spares that the ECO has used already (the ECO run twice on one layout), and the connect stage on a
# start whose cell list has one cell moved. They read the lane ECO's build (METAL_ECO=lane_status).
# The mapping of an identification with 24 OR terms on the top (METAL_ECO=ident_wide) must put
# spare buffers on the select's net, and fail plainly where every spare buffer is in use and where
# the select's drivers have no room left for a buffer. The lane's test register made to reset to 1
# (METAL_ECO=lane_set) must map with its value inverted and its reset wired.
METAL_FAULT_DIR = build/metal/fault
METAL_FAULT_VARIANT = metal_fault
metal_fault_flow = $(call flow_make,lane) -f $(CURDIR)/metal/flow.mk SPEED_GRADE=1066 \
    WORK_HOME=$(abspath build/lane_1066) FLOW_VARIANT=$(METAL_FAULT_VARIANT) METAL_DIR=$(abspath $(METAL_FAULT_DIR))
METAL_FAULT_RESULTS = build/lane_1066/results/ihp-sg13g2/lane/$(METAL_FAULT_VARIANT)

METAL_IDENT_BASE = build/bert_1066/results/ihp-sg13g2/bert/base
metal_fault_map = python3 metal/map.py $(1) $(2) $(METAL_IDENT_BASE)/6_final.def $(STDCELL_SLOW_LIB) \
    --tcl $(METAL_FAULT_DIR)/$(3).tcl --report $(METAL_FAULT_DIR)/$(3).rpt

.PHONY: metal-fault
metal-fault:
	test -f build/metal/lane_status/patch.json || { echo "run make metal METAL_ECO=lane_status first"; exit 1; }
	rm -rf $(METAL_FAULT_DIR) $(METAL_FAULT_RESULTS)
	mkdir -p $(METAL_FAULT_DIR) $(METAL_FAULT_RESULTS)

# a gate of another kind in the patch logic
	sed '0,/sg13g2_nand2_1 /s//sg13g2_nor2_1 /' build/metal/lane_status/logic_spares.v > $(METAL_FAULT_DIR)/logic_spares.v
	! cmp -s build/metal/lane_status/logic_spares.v $(METAL_FAULT_DIR)/logic_spares.v
	! $(METAL_DERIVE) patch $(STDCELL_SLOW_LIB) $(foreach macro,$(MACROS_lane),$(KIT_REF)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib) \
	    --logic-json build/metal/lane_status/logic.json --mapped $(METAL_FAULT_DIR)/logic_spares.v \
	    --kinds $(METAL_CELL_KINDS) --patch $(METAL_FAULT_DIR)/patch.json --report $(METAL_FAULT_DIR)/patch.rpt > /dev/null
	grep "^FAIL the patched layout differs at " $(METAL_FAULT_DIR)/patch.rpt

# the ECO's spares in use
	cp build/metal/lane_status/connect.tcl $(METAL_FAULT_DIR)/connect.tcl
	cp build/lane_1066/results/ihp-sg13g2/lane/metal_lane_status/6_1_fill.odb $(METAL_FAULT_RESULTS)/metal_0_start.odb
	cp build/lane_1066/results/ihp-sg13g2/lane/metal_lane_status/metal_0_start.sdc $(METAL_FAULT_RESULTS)/metal_0_start.sdc
	! $(metal_fault_flow) metal_stage METAL_STAGE=map > $(METAL_FAULT_DIR)/map.log 2>&1
	grep "is in use: its output drives" $(METAL_FAULT_DIR)/map.log

# a cell moved in the start's list
	cp build/lane_1066/results/ihp-sg13g2/lane/metal_lane_status/metal_1_map.odb $(METAL_FAULT_RESULTS)/metal_1_map.odb
	sed '1s/^\(\S* \S*\) \([0-9]*\)/\1 1\2/' build/metal/lane_status/start_cells.txt > $(METAL_FAULT_DIR)/start_cells.txt
	! cmp -s build/metal/lane_status/start_cells.txt $(METAL_FAULT_DIR)/start_cells.txt
	! $(metal_fault_flow) metal_stage METAL_STAGE=connect > $(METAL_FAULT_DIR)/connect.log 2>&1
	grep "a cell differs from the start" $(METAL_FAULT_DIR)/connect.log

# more loads than the select's drivers have room for
	$(MAKE) build/metal/ident_wide/connect.tcl METAL_ECO=ident_wide
	grep "^spare buffers for the fanout limit: [1-9]" build/metal/ident_wide/mapping.rpt
	grep "^  spare_c[0-9]*_buf[24] (sg13g2_buf_[24]) on the net of " build/metal/ident_wide/mapping.rpt

# every spare buffer in use
	sed 's/^\( sg13g2_buf_[24] spare_c[0-9]*_buf[24] (\.A([^)]*)\));/\1, .X(clk));/' \
	    $(METAL_IDENT_BASE)/6_final.v > $(METAL_FAULT_DIR)/buffers_used.v
	! cmp -s $(METAL_IDENT_BASE)/6_final.v $(METAL_FAULT_DIR)/buffers_used.v
	! $(call metal_fault_map,build/metal/ident_wide/patch.json,$(METAL_FAULT_DIR)/buffers_used.v,buffers_used) > /dev/null
	grep "^FAIL the drivers of the values for .* no spare buffer is free" $(METAL_FAULT_DIR)/buffers_used.rpt

# the select's drivers full
	sed 's/"\(_05610_\|fanout3748\)"/"fanout5166"/' build/metal/ident_wide/patch.json > $(METAL_FAULT_DIR)/select_full.json
	! cmp -s build/metal/ident_wide/patch.json $(METAL_FAULT_DIR)/select_full.json
	! $(call metal_fault_map,$(METAL_FAULT_DIR)/select_full.json,$(METAL_IDENT_BASE)/6_final.v,select_full) > /dev/null
	grep "^FAIL the drivers of the values for .* have room for 0 loads" $(METAL_FAULT_DIR)/select_full.rpt

# a new register that resets to 1
	sed "s/inject_status <= 1'b0;/inject_status <= 1'b1;/" tests/cases/metal_lane_status.patch > $(METAL_FAULT_DIR)/lane_set.patch
	! cmp -s tests/cases/metal_lane_status.patch $(METAL_FAULT_DIR)/lane_set.patch
	$(MAKE) build/metal/lane_set/connect.tcl METAL_ECO=lane_set
	grep "the register at rest at 1" build/metal/lane_set/derive.rpt
	grep "^metal_connect {spare_c[0-9]*_flop} RESET_B inst " build/metal/lane_set/connect.tcl

include metal/timing.mk

# The routed timing of both ECOs against their sign-off runs, after those runs.
.PHONY: metal-timing-compare-ident metal-timing-compare-lane
metal-timing-compare-ident:
	$(MAKE) metal-timing-compare METAL_ECO=ident

metal-timing-compare-lane:
	$(MAKE) metal-timing-compare metal-timing-compare-fault METAL_ECO=lane_status

# PICTURE
# The released top around the control port: free spares, the ECO's used spares and the revision cells,
# and the nets it routed again, scaled down into doc/images.
METAL_PICTURE_AREA = 1330 2640 1730 2940
.PHONY: metal-picture
metal-picture:
	LEF_FILES="$(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
	    $(foreach macro,$(MACROS_bert),$(KIT_REF)/sg13g2_sram/lef/$(macro).lef) build/lane_1066/views/lane.lef" \
	    DEF_FILE=$(METAL_IDENT_RESULTS)/6_final.def USED="$$(grep -oE 'spare_c[0-9]+_[a-z0-9]+' build/metal/ident/mapping.rpt | sort -u)" \
	    NETS="$$(cat build/metal/ident/touched_nets.txt)" AREA="$(METAL_PICTURE_AREA)" IMAGE_FILE=$(CURDIR)/build/metal/ident/ident.png \
	    $(PICTURE) metal/image.tcl > build/metal/ident/image.log 2>&1 || { tail -5 build/metal/ident/image.log; exit 1; }
	mkdir -p doc/images
	convert build/metal/ident/ident.png -resize 900x -colors 64 doc/images/bert_1066_ident.png
