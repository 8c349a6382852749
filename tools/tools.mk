# TOOLS
SYNTH_EXE ?= gatesyn
OPENROAD_EXE ?= $(shell command -v laypnr)
SIM_EXE ?= poppy
EQUIV_EXE ?= eqcheck
SIGNOFF_EXE ?= signoff
export OPENROAD_EXE

# KIT VIEWS
KIT_REF = $(PDK_ROOT)/ihp-sg13g2/libs.ref
STDCELL_SLOW_LIB = $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
MACROS_lane = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist
MACROS_bert = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist
VIEWS_bert = $(realpath $(LANE_VIEWS)/lane_slow.lib)
MACROS_bert_x16 = $(MACROS_bert)
VIEWS_bert_x16 = $(realpath build/lane_1066/views/lane_slow.lib)
slow_libs = $(STDCELL_SLOW_LIB) $(foreach macro,$(MACROS_$(1)),$(KIT_REF)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib) $(VIEWS_$(1))

# SYNTHESIS
# The file list comes from designs/NAME.json where it exists, else the script takes every file
# of rtl/common and rtl/lane (and rtl/top for the top). NAME is the level with the grade's suffix
# (lane, bert, lane_1066, bert_1066): the grade's synthesis takes SPEED_GRADE and the lane views of
# its own grade. The 16-bit channel's top, bert_x16, is a top level of the 1,066 MT/s grade read with
# its own module as the top.
SYNTH_SOURCES = tools/synth.tcl $(wildcard rtl/*/*.v) $(wildcard constraints/*/*.sdc) $(wildcard designs/*.json)
SYNTH = $(SYNTH_EXE) tools/synth.tcl
synth_level = $(firstword $(subst _, ,$(1)))
synth_top = $(filter bert_x16,$(1))
synth_1066 = $(or $(findstring _1066,$(1)),$(call synth_top,$(1)))
synth_env = SPEED_GRADE=$(if $(call synth_1066,$(1)),1066,1000) LANE_VIEWS=build/lane$(if $(call synth_1066,$(1)),_1066,)/views \
    $(if $(call synth_1066,$(1)),CLOCK_GATING=$(call ungated_registers,$(call synth_level,$(1))) CLOCK_GATE_MIN_BITS=$(CLOCK_GATE_MIN_BITS))

# CLOCK GATES
# The grade's synthesis gates every enable of CLOCK_GATE_MIN_BITS registers or more, except the
# registers that power/ungated_LEVEL.txt names. A name there that matches no register fails the run.
ungated_registers = power/ungated_$(1).txt
CLOCK_GATE_MIN_BITS = 4

build/%/synth/synth.v: $(SYNTH_SOURCES)
	mkdir -p $(@D)
	if [ -f designs/$*.json ]; then \
	    python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' designs/$*.json > $(@D)/files.txt; \
	    $(call synth_env,$*) $(SYNTH) $(call synth_level,$*) $(@D) $(@D)/files.txt $(call synth_top,$*) > $(@D)/synth.log 2>&1; \
	else \
	    $(call synth_env,$*) $(SYNTH) $(call synth_level,$*) $(@D) > $(@D)/synth.log 2>&1; \
	fi
	if grep -n 'SEQ-012' $(@D)/synth.log; then echo "an ungated register name matches nothing"; exit 1; fi

.PRECIOUS: build/%/synth/synth.v

# The top reads the lane's timing views once they exist; the grade's levels read release 1.1's RTL
# with the power revision's enables (power/power.mk).
build/bert/synth/synth.v: $(wildcard build/lane/views/lane_slow.lib)
build/bert_1066/synth/synth.v: $(wildcard build/lane_1066/views/lane_slow.lib)
build/lane_1066/synth/synth.v build/bert_1066/synth/synth.v: build/power/rtl/.patched
build/lane_1066/synth/synth.v: $(call ungated_registers,lane)
build/bert_1066/synth/synth.v: $(call ungated_registers,bert)

# PLACE AND ROUTE
# $(call flow_make,LEVEL) TARGETS runs the stock flow on flow/LEVEL/config.mk (flow/bert_x16 for the top
# at GRADE=x16).
flow_make = $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/$(call level_module,$(1))/config.mk \
    OPENROAD_EXE=$(OPENROAD_EXE) $(if $(SUFFIX),SPEED_GRADE=$(SPEED))

# SIMULATION
SIM = $(SIM_EXE) sim
SIM_VERILATE = $(SIM_EXE) verilate

# EQUIVALENCE
# $(call eqcheck_job,LEVEL,DIR,NETLIST,CONSTANTS) writes the job for DIR/NETLIST below build/LEVEL,
# against DIR/ref.v. The checker refuses paths through links and inputs in its own folder, so it
# runs in the real folder of build/LEVEL with the inputs one folder below.
eqcheck_job = sed -e 's|@DIR@|$(2)|g' -e 's|@NETLIST@|$(3)|' -e 's|@TOP@|$(1)|g' \
    -e "s|@LIBS@|$(foreach lib,$(call slow_libs,$(1)),'$(lib)',)|" -e 's|,\]|]|' \
    -e 's|@CONSTANTS@|$(4)|' -e 's|@HINTS@|$(if $(5),hints,stages)|' \
    -e 's|@GATES@|$(if $(5),clock_gates: as_enables)|' tools/eqcheck.yaml.in
EQUIV = $(EQUIV_EXE) --config

build/%/eqcheck_synth.yaml: tools/eqcheck.yaml.in build/%/synth/synth.v
	$(call eqcheck_job,$*,synth,synth.v,) > $@

# The 16-bit channel's top holds inferred clock gates, so its job takes synthesis's hints.
build/bert_x16/eqcheck_synth.yaml: tools/eqcheck.yaml.in build/bert_x16/synth/synth.v
	$(call eqcheck_job,bert_x16,synth,synth.v,,hints) > $@

equiv-synth-lane equiv-synth-bert equiv-synth-bert_x16: equiv-synth-%: build/%/eqcheck_synth.yaml
	cd "$$(realpath build/$*)" && $(EQUIV) eqcheck_synth.yaml

.PHONY: equiv-synth-lane equiv-synth-bert equiv-synth-bert_x16

# SIGN-OFF
SIGNOFF = $(SIGNOFF_EXE) run

# TIMING MESSAGES
# A session that links the design from Liberty alone, as flat timing and the SDC read-back do, is
# warned once that it can only be timed. Every other warning of a read-back fails it.
STA_EXPECTED_WARNINGS = LPN-0068

# PICTURES AND GDS
# Pictures come from OpenROAD's save_image off screen; the flow merges the GDS with KLayout.
PICTURE = QT_QPA_PLATFORM=offscreen openroad -no_init -exit

# The last netlist of the layout flow against the RTL's reference, in functional mode: the scan
# enable and test mode held at 0, so that the stitched chains and scan-out gates drop out. It runs
# in the level's build folder of the current grade (the top's is bert_x16's at GRADE=x16).
LAST_STAGE ?= 3_place
write_netlist = ODB=$(1) OUT=$(2) $(OPENROAD_EXE) -exit tools/write_netlist.tcl

comma := ,

define layout_equiv
build/$(1)$(SUFFIX)/layout_eq/layout.v: $$(call results,$(1))/$$(LAST_STAGE).odb tools/write_netlist.tcl
	mkdir -p $$(@D)
	$$(call write_netlist,$$<,$$@) > $$(@D)/write.log 2>&1
	rm -rf $$(@D)/stages
	rm -rf $$(@D)/hints
	cp -r $$(SYNTH_DIR_$(1))/ref.v $$(SYNTH_DIR_$(1))/ref.v.boxes $$(SYNTH_DIR_$(1))/stages $$(@D)/
	$$(if $$(SUFFIX),cp -r $$(SYNTH_DIR_$(1))/hints $$(@D)/)

# The grade's netlists hold inferred clock gates: the job takes synthesis's hints, which cover the
# stages and the gates.
build/$(1)$(SUFFIX)/eqcheck_layout.yaml: tools/eqcheck.yaml.in build/$(1)$(SUFFIX)/layout_eq/layout.v
	$$(call eqcheck_job,$$(call level_module,$(1)),layout_eq,layout.v,scan_en: 0$$(comma) test_mode: 0,$$(SUFFIX)) > $$@

equiv-layout-$(1): build/$(1)$(SUFFIX)/eqcheck_layout.yaml
	cd "$$$$(realpath build/$(1)$(SUFFIX))" && $$(EQUIV) eqcheck_layout.yaml
endef
$(foreach level,lane bert,$(eval $(call layout_equiv,$(level))))

equiv: equiv-layout-lane equiv-layout-bert

.PHONY: equiv equiv-layout-lane equiv-layout-bert

# Every tool that the build and CI call must be installed; a missing one stops the run.
.PHONY: check-tools
check-tools:
	for tool in $(SYNTH_EXE) $(OPENROAD_EXE) $(SIM_EXE) $(EQUIV_EXE) $(SIGNOFF_EXE) openroad verilator klayout convert python3; do \
	    command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done

# REVISION TEST
# The metal revision's test of spare/revision.mk. A netlist's flip-flops start from given values
# (0, 1 or random:SEED), since from unknowns the control port's handshake never settles there.
REVISION_SIM_RTL = $(SIM) -DFUNCTIONAL --top revision_tb
REVISION_SIM_GATES = $(SIM) -DFUNCTIONAL -nospecify --threads 4 --top revision_tb
REVISION_SIM_BENCH = $(SIM) -DFUNCTIONAL --top bert_tb +period_ns=7.5
revision_start = -initreg $(1)
