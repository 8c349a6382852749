# METAL REVISION
# The top's revision register of the 1,066 MT/s grade, from spare/revision.patch. REVISION is the
# revision that the test and the check expect.
REVISION ?= 0
REVISION_DIR = build/revision
REVISION_FAULT_DIR = build/revision_fault
REVISION_MODELS = spare/models/sg13g2_tielo.v spare/models/sg13g2_tiehi.v spare/models/sg13g2_mux2_1.v
REVISION_SYNTH = build/bert_1066/synth/synth.v
REVISION_RESULTS = build/bert_1066/results/ihp-sg13g2/bert/base
REVISION_ROUTED_TOP ?= $(REVISION_RESULTS)/6_final.v
REVISION_ROUTED_DEF ?= $(REVISION_RESULTS)/6_final.def
REVISION_ROUTED_LANE ?= build/lane_1066/results/ihp-sg13g2/lane/base/6_final.v
REVISION_STARTS = 0 1 random:1 random:2

# The grade's RTL instantiates kit cells, whose models the four-state check and the guard read here.
ifeq ($(GRADE),1066)
xcheck guard: SIM += $(REVISION_MODELS)
endif

.PHONY: revision-sim-fault revision-check revision-check-routed revision-check-fault revision-offset

# FILE LISTS
revision_kit_files = grep PDK_ROOT tb/scan.f | sed -e 's|$${PDK_ROOT}|$(PDK_ROOT)|'
revision_lane_rtl = grep -E '^rtl/(common|lane)/' tb/xcheck.f | sed -e 's|^rtl/|$(POWER_BUILD)/rtl/|'
revision_gate_files = { $(revision_kit_files); $(2); echo $(1); echo spare/revision_tb.sv; }

# The identification test must fail on a copy of the synthesized netlist with the tie of metal
# revision bit 5 flipped, from every start.
REVISION_FAULT_NETLIST ?= $(REVISION_SYNTH)
revision-sim-fault: power-rtl
	rm -rf $(REVISION_FAULT_DIR)/sim
	mkdir -p $(REVISION_FAULT_DIR)/sim
	sed -f tests/cases/revision_flipped_bit.sed $(REVISION_FAULT_NETLIST) > $(REVISION_FAULT_DIR)/sim/flipped.v
	grep -A1 'sg13g2_tiehi \\u_registers.u_revision_tie_5 ' $(REVISION_FAULT_DIR)/sim/flipped.v | grep 'L_HI(' > /dev/null
	$(call revision_gate_files,$(REVISION_FAULT_DIR)/sim/flipped.v,$(revision_lane_rtl)) > $(REVISION_FAULT_DIR)/sim/files.f
	for start in $(REVISION_STARTS); do \
	    log=$(REVISION_FAULT_DIR)/sim/flipped_$${start/:/_}.log; \
	    if $(REVISION_SIM_GATES) $(call revision_start,$$start) +period_ns=7.5 +word=$(IDENTIFICATION_WORD) \
	        -f $(REVISION_FAULT_DIR)/sim/files.f > $$log 2>&1 && ! grep -q "REVISION FAIL" $$log; then \
	        echo "the identification test passed on a netlist with bit 5 flipped (start $$start)"; exit 1; fi; \
	    grep "REVISION FAIL identification at 0x00c0 is 0x4a422220, expected 0x4a422200" $$log; \
	done

# CHECK
revision-check:
	mkdir -p $(REVISION_DIR)
	python3 spare/check_revision.py --netlist $(REVISION_SYNTH) --revision $(REVISION) | tee $(REVISION_DIR)/check_synth.log

revision-check-routed:
	mkdir -p $(REVISION_DIR)
	python3 spare/check_revision.py --netlist $(REVISION_ROUTED_TOP) --def $(REVISION_ROUTED_DEF) --revision $(REVISION) \
	    | tee $(REVISION_DIR)/check_routed.log

# The check must fail on the synthesized netlist with bit 3 folded into the read logic, on a missing
# file and an unreadable DEF line, and on a small layout whose twin stands 7 um away or drives its
# tie's net; it must pass that layout as it is.
revision_check_case = if python3 spare/check_revision.py $(1) > $(REVISION_FAULT_DIR)/check/$(2).log; then \
    echo "the revision check passed in case $(2)"; exit 1; fi; grep $(3) $(REVISION_FAULT_DIR)/check/$(2).log

revision-check-fault:
	rm -rf $(REVISION_FAULT_DIR)/check
	mkdir -p $(REVISION_FAULT_DIR)/check
	sed -f tests/cases/revision_folded_bit.sed $(REVISION_SYNTH) > $(REVISION_FAULT_DIR)/check/folded.v
	! grep -q 'u_revision_tie_3 ' $(REVISION_FAULT_DIR)/check/folded.v
	$(call revision_check_case,--netlist $(REVISION_FAULT_DIR)/check/folded.v,folded,"FAIL netlist: bit 3: A1 of u_registers.u_revision_read_3 is on no net")
	$(call revision_check_case,--netlist $(REVISION_FAULT_DIR)/check/none.v,missing,"REVISION CHECK FAIL: the check could not run")
	sed 's/^\( *- u_registers.u_revision_twin_2 sg13g2_tiehi\) +/\1 PLACED +/' tests/cases/revision_routed.def \
	    > $(REVISION_FAULT_DIR)/check/unreadable.def
	$(call revision_check_case,--def $(REVISION_FAULT_DIR)/check/unreadable.def,unreadable,"REVISION CHECK FAIL: the check could not run")
	python3 spare/check_revision.py --def tests/cases/revision_routed.def > $(REVISION_FAULT_DIR)/check/routed.log
	for case in far driving; do \
	    sed -f tests/cases/revision_twin_$$case.sed tests/cases/revision_routed.def > $(REVISION_FAULT_DIR)/check/twin_$$case.def; \
	    if cmp -s tests/cases/revision_routed.def $(REVISION_FAULT_DIR)/check/twin_$$case.def; then exit 1; fi; \
	done
	$(call revision_check_case,--def $(REVISION_FAULT_DIR)/check/twin_far.def,twin_far,"FAIL layout: bit 3: twin 7.00 um from its tie")
	$(call revision_check_case,--def $(REVISION_FAULT_DIR)/check/twin_driving.def,twin_driving,"FAIL layout: bit 6: A1 of u_registers.u_revision_read_6 is driven by 2 revision ties")

# OFFSET
# Every run of the sign-off's bench on the grade's RTL, with a probe that logs each accepted read,
# must leave the register's offset unread. The hole below it is read, which shows that the probe
# logs.
REVISION_OFFSET_DIR = build/revision_offset
revision_plusargs = python3 -c 'import json; print("\n".join(json.load(open("designs/bert_1066.json"))["bench"]["plusargs"]))'
revision-offset: power-rtl
	rm -rf $(REVISION_OFFSET_DIR)
	mkdir -p $(REVISION_OFFSET_DIR)
	{ $(call guard_files,$(POWER_BUILD)/); printf '%s\n' $(REVISION_MODELS) spare/read_probe.sv; } > $(REVISION_OFFSET_DIR)/files.f
	$(revision_plusargs) | while read -r plusargs; do \
	    name=$$(echo $$plusargs | sed 's/^+test=//; s/ .*//'); \
	    $(REVISION_SIM_BENCH) $$plusargs -f $(REVISION_OFFSET_DIR)/files.f > $(REVISION_OFFSET_DIR)/$$name.log 2>&1 \
	        || { tail -20 $(REVISION_OFFSET_DIR)/$$name.log; exit 1; }; \
	    grep -q "^BENCH PASS" $(REVISION_OFFSET_DIR)/$$name.log || { echo "run $$name failed"; exit 1; }; \
	done
	test $$(ls $(REVISION_OFFSET_DIR)/*.log | wc -l) = $$($(revision_plusargs) | wc -l)
	cat $(REVISION_OFFSET_DIR)/*.log | grep "^PROBE read" | sort | uniq -c > $(REVISION_OFFSET_DIR)/reads.txt
	grep " 0x00bc$$" $(REVISION_OFFSET_DIR)/reads.txt
	! grep " 0x00c[0-3]$$" $(REVISION_OFFSET_DIR)/reads.txt

# IDENTIFICATION
# The grade's top reads its identification above metal revision 0 at 0x0C0 (IDENTIFICATION_WORD, in
# hex), on the grade's RTL copy, its synthesis, its routed netlist and the hand-off set's netlists. The
# 1,000 MT/s grade has no identification and reads 0 there.
IDENTIFICATION_WORD ?= 4a422200
IDENTIFICATION_DIR = build/identification
IDENTIFICATION_FAULT_DIR = build/identification_fault
IDENTIFICATION_SYNTH ?= $(REVISION_SYNTH)
IDENTIFICATION_ROUTED_TOP ?= $(REVISION_ROUTED_TOP)
IDENTIFICATION_ROUTED_LANE ?= $(REVISION_ROUTED_LANE)
IDENTIFICATION_HANDOFF ?= build/handoff_1066/netlist
IDENTIFICATION_HANDOFF_TOP ?= $(IDENTIFICATION_HANDOFF)/bert.v
IDENTIFICATION_HANDOFF_LANE ?= $(IDENTIFICATION_HANDOFF)/lane.v

.PHONY: identification-sim identification-sim-synth identification-sim-routed identification-sim-handoff \
    identification-sim-fault identification-sim-1000

identification_rtl_files = grep -v xcheck_tb.sv tb/xcheck.f | sed -e 's|$${PDK_ROOT}|$(PDK_ROOT)|' -e 's|^rtl/|$(1)rtl/|'; \
    printf '%s\n' $(REVISION_MODELS) spare/revision_tb.sv
identification_run = $(1) +period_ns=7.5 +word=$(IDENTIFICATION_WORD) -f $(2) > $(3) 2>&1 || { tail -20 $(3); exit 1; }; \
    if grep "REVISION FAIL" $(3); then exit 1; fi; grep "^REVISION PASS identification" $(3)
identification_gates = for start in $(REVISION_STARTS); do \
	    $(call identification_run,$(REVISION_SIM_GATES) $(call revision_start,$$start),$(1),$(2)_$${start/:/_}.log); \
	done
identification_netlists = for netlist in $(1); do test -f $$netlist || { echo "no netlist $$netlist"; exit 1; }; done

identification-sim: power-rtl
	mkdir -p $(IDENTIFICATION_DIR)
	{ $(call identification_rtl_files,$(POWER_BUILD)/); } > $(IDENTIFICATION_DIR)/rtl.f
	$(call identification_run,$(REVISION_SIM_RTL),$(IDENTIFICATION_DIR)/rtl.f,$(IDENTIFICATION_DIR)/rtl.log)

# The synthesized top with the lanes' RTL.
identification-sim-synth: power-rtl
	$(call identification_netlists,$(IDENTIFICATION_SYNTH))
	mkdir -p $(IDENTIFICATION_DIR)
	$(call revision_gate_files,$(IDENTIFICATION_SYNTH),$(revision_lane_rtl)) > $(IDENTIFICATION_DIR)/synth.f
	$(call identification_gates,$(IDENTIFICATION_DIR)/synth.f,$(IDENTIFICATION_DIR)/synth)

# The routed top with the routed lanes, as the scan test reads them.
identification-sim-routed:
	$(call identification_netlists,$(IDENTIFICATION_ROUTED_TOP) $(IDENTIFICATION_ROUTED_LANE))
	mkdir -p $(IDENTIFICATION_DIR)
	$(call revision_gate_files,$(IDENTIFICATION_ROUTED_TOP),echo $(IDENTIFICATION_ROUTED_LANE)) > $(IDENTIFICATION_DIR)/routed.f
	$(call identification_gates,$(IDENTIFICATION_DIR)/routed.f,$(IDENTIFICATION_DIR)/routed)

# The hand-off set's netlists of both levels, without supply pins.
identification-sim-handoff:
	$(call identification_netlists,$(IDENTIFICATION_HANDOFF_TOP) $(IDENTIFICATION_HANDOFF_LANE))
	mkdir -p $(IDENTIFICATION_DIR)
	$(call revision_gate_files,$(IDENTIFICATION_HANDOFF_TOP),echo $(IDENTIFICATION_HANDOFF_LANE)) > $(IDENTIFICATION_DIR)/handoff.f
	$(call identification_gates,$(IDENTIFICATION_DIR)/handoff.f,$(IDENTIFICATION_DIR)/handoff)

# The test must fail from every start on a copy of the synthesized netlist whose bit 13 (the speed
# grade's code 2) is held at 0.
IDENTIFICATION_FAULT_NETLIST ?= $(IDENTIFICATION_SYNTH)
identification-sim-fault: power-rtl
	$(call identification_netlists,$(IDENTIFICATION_FAULT_NETLIST))
	rm -rf $(IDENTIFICATION_FAULT_DIR)
	mkdir -p $(IDENTIFICATION_FAULT_DIR)
	sed -f tests/cases/identification_flipped_bit.sed $(IDENTIFICATION_FAULT_NETLIST) > $(IDENTIFICATION_FAULT_DIR)/flipped.v
	test "$$(diff $(IDENTIFICATION_FAULT_NETLIST) $(IDENTIFICATION_FAULT_DIR)/flipped.v | grep -c '^>')" = 1
	grep -q "\.D(1'b0)" $(IDENTIFICATION_FAULT_DIR)/flipped.v
	$(call revision_gate_files,$(IDENTIFICATION_FAULT_DIR)/flipped.v,$(revision_lane_rtl)) > $(IDENTIFICATION_FAULT_DIR)/files.f
	for start in $(REVISION_STARTS); do \
	    log=$(IDENTIFICATION_FAULT_DIR)/flipped_$${start/:/_}.log; \
	    if $(REVISION_SIM_GATES) $(call revision_start,$$start) +period_ns=7.5 +word=$(IDENTIFICATION_WORD) \
	        -f $(IDENTIFICATION_FAULT_DIR)/files.f > $$log 2>&1 && ! grep -q "REVISION FAIL" $$log; then \
	        echo "the identification test passed on a netlist with bit 13 flipped (start $$start)"; exit 1; fi; \
	    grep "REVISION FAIL identification at 0x00c0 is 0x4a420200, expected 0x4a422200" $$log; \
	done

# The 1,000 MT/s grade's RTL keeps its hole at 0x0C0.
identification-sim-1000:
	mkdir -p $(IDENTIFICATION_DIR)
	{ $(call identification_rtl_files,); } > $(IDENTIFICATION_DIR)/rtl_1000.f
	$(REVISION_SIM_RTL) +period_ns=8 +word=00000000 -f $(IDENTIFICATION_DIR)/rtl_1000.f > $(IDENTIFICATION_DIR)/rtl_1000.log 2>&1 \
	    || { tail -20 $(IDENTIFICATION_DIR)/rtl_1000.log; exit 1; }
	if grep "REVISION FAIL" $(IDENTIFICATION_DIR)/rtl_1000.log; then exit 1; fi
	grep "^REVISION PASS identification 0x00000000: none" $(IDENTIFICATION_DIR)/rtl_1000.log
