# 16-BIT CHANNEL
# bert_x16 is the 1,066 MT/s grade's top with two lanes. Its RTL is the grade's base RTL with
# x16/bert_x16.patch applied to a copy in build/x16, where the patch turns a copy of bert.v into
# bert_x16.v. The lanes are the grade's hardened lane, so the lane and common RTL of the copy must
# equal the grade's byte for byte.
X16_BUILD = build/x16
X16_PATCH = x16/bert_x16.patch
X16_SYNTH = build/bert_x16/synth/synth.v

.PHONY: x16-rtl x16-rtl-fault

# RTL
x16-rtl: $(X16_BUILD)/rtl/.patched

# $(call x16_same_lane,COPY) fails where a lane or common file of COPY differs from the grade's.
x16_same_lane = for folder in lane common; do \
	    diff -r $(POWER_BUILD)/rtl/$$folder $(1)/$$folder > /dev/null || { echo "rtl/$$folder differs from the grade's"; exit 1; }; \
	done

$(X16_BUILD)/rtl/.patched: $(POWER_BUILD)/rtl/.patched $(X16_PATCH)
	rm -rf $(X16_BUILD)/rtl
	mkdir -p $(X16_BUILD)
	cp -r $(POWER_BUILD)/rtl $(X16_BUILD)/rtl
	rm $(X16_BUILD)/rtl/.patched
	cp $(X16_BUILD)/rtl/top/bert.v $(X16_BUILD)/rtl/top/bert_x16.v
	patch -p1 --fuzz=0 -d $(X16_BUILD) < $(X16_PATCH)
	$(call x16_same_lane,$(X16_BUILD)/rtl)
	touch $@

# The check must fail on a copy with one lane file changed.
x16-rtl-fault: $(X16_BUILD)/rtl/.patched
	rm -rf $(X16_BUILD)/fault
	mkdir -p $(X16_BUILD)/fault
	cp -r $(X16_BUILD)/rtl $(X16_BUILD)/fault/rtl
	echo "// edited" >> $(X16_BUILD)/fault/rtl/lane/lane_regs.v
	if ( $(call x16_same_lane,$(X16_BUILD)/fault/rtl) ) > $(X16_BUILD)/fault/check.log; then \
	    echo "the lane check passed on an edited lane file"; exit 1; fi
	grep "^rtl/lane differs from the grade's" $(X16_BUILD)/fault/check.log

# SYNTHESIS
# The grade's settings: SPEED_GRADE=1066, the grade's lane views and the top's ungated registers,
# which the derivative has under the same names.
$(X16_SYNTH): $(X16_BUILD)/rtl/.patched $(wildcard build/lane_1066/views/lane_slow.lib) $(call ungated_registers,bert)

# IDENTIFICATION
# bert_x16 reads 0x4A582200 at 0x0C0 (metal revision 0 from its ties) on its RTL and on its synthesized,
# routed and hand-off netlists, through the revision test of spare/revision.mk with the derivative's
# top and lane count.
X16_WORD = 4a582200
X16_DIR = build/x16/identification
X16_FAULT_DIR = build/x16/identification_fault

.PHONY: x16-identification-sim x16-identification-sim-synth x16-identification-sim-fault x16-revision-check

x16-identification-sim x16-identification-sim-synth x16-identification-sim-fault: SIM += -DBERT_TOP=bert_x16 -DBERT_LANES=2
x16-identification-sim x16-identification-sim-synth x16-identification-sim-fault: IDENTIFICATION_WORD = $(X16_WORD)

# FILE LISTS
x16_design_files = python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' designs/bert_x16.json
x16_rtl_files = $(x16_design_files); grep -v -e '^rtl/' -e xcheck_tb.sv tb/xcheck.f | sed -e 's|$${PDK_ROOT}|$(PDK_ROOT)|'; \
    printf '%s\n' $(REVISION_MODELS) spare/revision_tb.sv
x16_lane_rtl = $(x16_design_files) | grep -E '/rtl/(common|lane)/'

# TEST
x16-identification-sim: x16-rtl
	mkdir -p $(X16_DIR)
	{ $(x16_rtl_files); } > $(X16_DIR)/rtl.f
	$(call identification_run,$(REVISION_SIM_RTL),$(X16_DIR)/rtl.f,$(X16_DIR)/rtl.log)

# The synthesized top with the lanes' RTL, from every start.
x16-identification-sim-synth: x16-rtl
	$(call identification_netlists,$(X16_SYNTH))
	mkdir -p $(X16_DIR)
	$(call revision_gate_files,$(X16_SYNTH),$(x16_lane_rtl)) > $(X16_DIR)/synth.f
	$(call identification_gates,$(X16_DIR)/synth.f,$(X16_DIR)/synth)

# The routed top with the grade's routed lanes, and the hand-off netlists of both.
X16_ROUTED_TOP = build/bert_x16/results/ihp-sg13g2/bert_x16/base/6_final.v
X16_ROUTED_LANE = build/lane_1066/results/ihp-sg13g2/lane/base/6_final.v
X16_HANDOFF_NETLISTS = build/handoff_x16/netlist
x16-identification-sim-routed x16-identification-sim-handoff: SIM += -DBERT_TOP=bert_x16 -DBERT_LANES=2
x16-identification-sim-routed x16-identification-sim-handoff: IDENTIFICATION_WORD = $(X16_WORD)
.PHONY: x16-identification-sim-routed x16-identification-sim-handoff

x16-identification-sim-routed:
	$(call identification_netlists,$(X16_ROUTED_TOP) $(X16_ROUTED_LANE))
	mkdir -p $(X16_DIR)
	$(call revision_gate_files,$(X16_ROUTED_TOP),echo $(X16_ROUTED_LANE)) > $(X16_DIR)/routed.f
	$(call identification_gates,$(X16_DIR)/routed.f,$(X16_DIR)/routed)

x16-identification-sim-handoff:
	$(call identification_netlists,$(X16_HANDOFF_NETLISTS)/bert_x16.v $(X16_HANDOFF_NETLISTS)/lane.v)
	mkdir -p $(X16_DIR)
	$(call revision_gate_files,$(X16_HANDOFF_NETLISTS)/bert_x16.v,echo $(X16_HANDOFF_NETLISTS)/lane.v) > $(X16_DIR)/handoff.f
	$(call identification_gates,$(X16_DIR)/handoff.f,$(X16_DIR)/handoff)

# The test must fail from every start on a copy of the synthesized netlist whose bit 13 (the speed
# grade's code 2) is held at 0.
x16-identification-sim-fault: x16-rtl
	$(call identification_netlists,$(X16_SYNTH))
	rm -rf $(X16_FAULT_DIR)
	mkdir -p $(X16_FAULT_DIR)
	sed -f tests/cases/identification_flipped_bit.sed $(X16_SYNTH) > $(X16_FAULT_DIR)/flipped.v
	test "$$(diff $(X16_SYNTH) $(X16_FAULT_DIR)/flipped.v | grep -c '^>')" = 1
	$(call revision_gate_files,$(X16_FAULT_DIR)/flipped.v,$(x16_lane_rtl)) > $(X16_FAULT_DIR)/files.f
	for start in $(REVISION_STARTS); do \
	    log=$(X16_FAULT_DIR)/flipped_$${start/:/_}.log; \
	    if $(REVISION_SIM_GATES) $(call revision_start,$$start) +period_ns=7.5 +word=$(X16_WORD) \
	        -f $(X16_FAULT_DIR)/files.f > $$log 2>&1 && ! grep -q "REVISION FAIL" $$log; then \
	        echo "the identification test passed on a netlist with bit 13 flipped (start $$start)"; exit 1; fi; \
	    grep "REVISION FAIL identification at 0x00c0 is 0x4a580200, expected 0x4a582200" $$log; \
	done

# CHECK
# Each metal revision bit's tie drives its read gate in the synthesized netlist.
x16-revision-check:
	mkdir -p $(X16_DIR)
	python3 spare/check_revision.py --netlist $(X16_SYNTH) --top bert_x16 --revision 0 | tee $(X16_DIR)/check_synth.log
