# ROUTED TIMING OF THE METAL-ONLY ECO
# This file must be read after metal/metal.mk has set METAL_LEVEL, METAL_DIR and METAL_RESULTS,
# since the rules below name their files when make reads them.
METAL_TIMING_CORNERS = slow fast
METAL_TIMING_CELLS_slow = slow_1p08V_125C
METAL_TIMING_CELLS_fast = fast_1p32V_m40C
METAL_TIMING_SRAMS_slow = slow_1p08V_125C
METAL_TIMING_SRAMS_fast = fast_1p32V_m55C
METAL_TIMING_SDC = constraints/$(METAL_LEVEL)/func.sdc
METAL_TIMING_VIEWS = build/lane_1066/views
METAL_TIMING_SIGNOFF ?= build/signoff/$(METAL_CONFIG_$(METAL_ECO))
METAL_TIMING_LIMIT = 0.05

# The sign-off's maximum and minimum RC: the platform's extraction rules (the kit's OpenRCX rules),
# the technology LEF's via resistances, and the wire capacitance at 1.12 and 0.88 of nominal.
METAL_TIMING_PLATFORM = $(FLOW_HOME)/platforms/ihp-sg13g2
METAL_TIMING_RULES = $(METAL_TIMING_PLATFORM)/rcx_patterns.rules
METAL_TIMING_CUTS = Cont 22 Via1 20 Via2 20 Via3 20 Via4 20 TopVia1 4 TopVia2 2.2
METAL_TIMING_CAP_SCALE_slow = 1.12
METAL_TIMING_CAP_SCALE_fast = 0.88

# $(call metal_timing_libs,CORNER): the platform's copy of an SRAM view comes first, as the sign-off
# reads it, and the top reads the grade's lane views.
metal_timing_sram = $(firstword $(wildcard $(METAL_TIMING_PLATFORM)/lib/$(1)_$(2).lib) $(KIT_REF)/sg13g2_sram/lib/$(1)_$(2).lib)
metal_timing_libs = $(METAL_TIMING_PLATFORM)/lib/sg13g2_stdcell_$(METAL_TIMING_CELLS_$(1)).lib \
    $(foreach macro,$(MACROS_$(METAL_LEVEL)),$(call metal_timing_sram,$(macro),$(METAL_TIMING_SRAMS_$(1)))) \
    $(if $(filter bert,$(METAL_LEVEL)),$(abspath $(METAL_TIMING_VIEWS))/lane_$(1).lib)

# The sign-off run's layout is read from its DEF with the LEFs that the sign-off reads.
metal_timing_lef = $(firstword $(wildcard $(METAL_TIMING_PLATFORM)/lef/$(1).lef) $(KIT_REF)/sg13g2_sram/lef/$(1).lef)
METAL_TIMING_LEFS = $(METAL_TIMING_PLATFORM)/lef/sg13g2_tech.lef $(METAL_TIMING_PLATFORM)/lef/sg13g2_stdcell.lef \
    $(foreach macro,$(MACROS_$(METAL_LEVEL)),$(call metal_timing_lef,$(macro))) \
    $(if $(filter bert,$(METAL_LEVEL)),$(abspath $(METAL_TIMING_VIEWS))/lane.lef)

# $(call metal_timing,SOURCE,CORNER,DATABASE,CONSTRAINTS,PARASITICS,REPORT)
metal_timing = SPEED_GRADE=1066 METAL_TIMING_SOURCE=$(1) METAL_TIMING_CORNER=$(METAL_TIMING_CELLS_$(2)) \
    METAL_TIMING_DB=$(3) METAL_TIMING_SDC=$(4) METAL_TIMING_SPEF=$(5) METAL_TIMING_REPORT=$(6) \
    METAL_TIMING_LIBS="$(call metal_timing_libs,$(2))" METAL_TIMING_PINS=$(METAL_DIR)/connect.tcl \
    METAL_TIMING_RULES=$(METAL_TIMING_RULES) METAL_TIMING_CUTS="$(METAL_TIMING_CUTS)" \
    METAL_TIMING_CAP_SCALE=$(METAL_TIMING_CAP_SCALE_$(2)) METAL_TIMING_LEFS="$(METAL_TIMING_LEFS)" \
    $(OPENROAD_EXE) -no_splash -threads 1 -exit metal/timing.tcl > $(basename $(6)).log 2>&1 \
    || { tail -20 $(basename $(6)).log; rm -f $(6); exit 1; }

.PHONY: metal-route-timing metal-start-timing metal-timing-signoff metal-timing-compare metal-timing-compare-fault

# ROUTED
# The route stage's database, before fill: fill adds no wire, and the GDS stage none either.
METAL_TIMING_INPUTS = $(METAL_DIR)/connect.tcl metal/timing.tcl $(METAL_TIMING_SDC) constraints/$(METAL_LEVEL)/common.sdc
metal-route-timing: $(foreach corner,$(METAL_TIMING_CORNERS),$(METAL_DIR)/timing_routed_$(corner).rpt)
metal: metal-route-timing

$(METAL_DIR)/timing_routed_%.rpt: $(METAL_RESULTS)/metal_3_route.odb $(METAL_TIMING_INPUTS)
	$(call metal_timing,flow,$*,$<,$(METAL_TIMING_SDC),$(METAL_DIR)/timing_routed_$*.spef,$@)
	cat $@

# START
# The start's database timed alike, for the slack before the change.
metal-start-timing: $(foreach corner,$(METAL_TIMING_CORNERS),$(METAL_DIR)/timing_start_$(corner).rpt)

$(METAL_DIR)/timing_start_%.rpt: $(METAL_RESULTS)/metal_0_start.odb $(METAL_TIMING_INPUTS)
	$(call metal_timing,flow,$*,$<,$(METAL_TIMING_SDC),$(METAL_DIR)/timing_start_$*.spef,$@)
	cat $@

# SIGN-OFF
# The ECO's sign-off run, read as it stands: its layout, its parasitics of the corner and the
# functional constraints as its timer held them.
metal-timing-signoff: $(foreach corner,$(METAL_TIMING_CORNERS),$(METAL_DIR)/timing_signoff_$(corner).rpt)

$(METAL_DIR)/timing_signoff_%.rpt: $(METAL_TIMING_SIGNOFF)/report.json $(METAL_DIR)/connect.tcl metal/timing.tcl
	$(call metal_timing,signoff,$*,$(METAL_TIMING_SIGNOFF)/layout/final.def,$(METAL_TIMING_SIGNOFF)/timing/func/$(METAL_TIMING_CELLS_$*)/effective.sdc,$(METAL_TIMING_SIGNOFF)/parasitics/$(METAL_TIMING_CELLS_$*).spef,$@)
	cat $@

# COMPARISON
# The worst slack through the moved pins, the flow's against the sign-off's: setup at the slow
# corner and hold at the fast one, within METAL_TIMING_LIMIT. The run must have read the ECO's
# routed DEF as it stands, and its figures must come out again in the session that reads it.
metal_timing_compare = python3 metal/timing_compare.py --limit $(METAL_TIMING_LIMIT) --run $(2) \
    --layout $(METAL_RESULTS)/6_final.def \
    --flow $(1)/timing_routed_slow.rpt $(1)/timing_routed_fast.rpt --signoff $(1)/timing_signoff_slow.rpt $(1)/timing_signoff_fast.rpt

metal-timing-compare: metal-route-timing metal-timing-signoff
	$(call metal_timing_compare,$(METAL_DIR),$(METAL_TIMING_SIGNOFF)) | tee $(METAL_DIR)/timing_compare.rpt

# The comparison must fail on a sign-off figure of -0.5 ns through the moved pins, on a line it
# cannot read, on a missing report and on a sign-off run of another layout. It reads the reports of
# the last comparison.
METAL_TIMING_FAULT = $(METAL_DIR)/timing_fault
metal-timing-compare-fault:
	test -f $(METAL_DIR)/timing_compare.rpt || { echo "run make metal-timing-compare METAL_ECO=$(METAL_ECO) first"; exit 1; }
	rm -rf $(METAL_TIMING_FAULT)
	mkdir -p $(METAL_TIMING_FAULT)

# a sign-off figure far from the flow's
	cp $(METAL_DIR)/timing_routed_*.rpt $(METAL_DIR)/timing_signoff_fast.rpt $(METAL_TIMING_FAULT)
	sed -f tests/cases/eco_timing_far.sed $(METAL_DIR)/timing_signoff_slow.rpt > $(METAL_TIMING_FAULT)/timing_signoff_slow.rpt
	! cmp -s $(METAL_DIR)/timing_signoff_slow.rpt $(METAL_TIMING_FAULT)/timing_signoff_slow.rpt
	! $(call metal_timing_compare,$(METAL_TIMING_FAULT),$(METAL_TIMING_SIGNOFF)) > $(METAL_TIMING_FAULT)/far.log
	grep "^FAIL setup through the moved pins: " $(METAL_TIMING_FAULT)/far.log

# a line that the comparison cannot read
	sed -f tests/cases/eco_timing_garbled.sed $(METAL_DIR)/timing_signoff_slow.rpt > $(METAL_TIMING_FAULT)/timing_signoff_slow.rpt
	! $(call metal_timing_compare,$(METAL_TIMING_FAULT),$(METAL_TIMING_SIGNOFF)) > $(METAL_TIMING_FAULT)/garbled.log
	grep "^FAIL .*timing_signoff_slow.rpt line [0-9]*: cannot read " $(METAL_TIMING_FAULT)/garbled.log

# a missing report
	rm $(METAL_TIMING_FAULT)/timing_signoff_slow.rpt
	! $(call metal_timing_compare,$(METAL_TIMING_FAULT),$(METAL_TIMING_SIGNOFF)) > $(METAL_TIMING_FAULT)/missing.log
	grep "^FAIL .*timing_signoff_slow.rpt is missing" $(METAL_TIMING_FAULT)/missing.log

# a sign-off run of another layout
	cp $(METAL_DIR)/timing_signoff_slow.rpt $(METAL_TIMING_FAULT)
	mkdir -p $(METAL_TIMING_FAULT)/run
	sed -f tests/cases/eco_timing_stale.sed $(METAL_TIMING_SIGNOFF)/report.json > $(METAL_TIMING_FAULT)/run/report.json
	! cmp -s $(METAL_TIMING_SIGNOFF)/report.json $(METAL_TIMING_FAULT)/run/report.json
	! $(call metal_timing_compare,$(METAL_TIMING_FAULT),$(METAL_TIMING_FAULT)/run) > $(METAL_TIMING_FAULT)/stale.log
	grep "^FAIL the sign-off run .* did not read .*6_final.def as it stands" $(METAL_TIMING_FAULT)/stale.log
