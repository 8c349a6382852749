# 16-BIT CHANNEL BENCH
# The derivative's top bert_x16 with two lanes, on its RTL copy (x16-rtl) with the file list of
# designs/bert_x16.json. The bench, the four-state check and the guard take the top and the lane
# count as defines.
X16_DEFINES = -DBERT_TOP=bert_x16 -DBERT_LANES=2
X16_SIM = $(SIM) -DFUNCTIONAL $(X16_DEFINES)
X16_GUARD_SIM = $(X16_SIM) --top bert_tb +test=mbist +period_ns=7.5
X16_GUARD_DIR = build/x16_guard
X16_GUARD_FAULT_DIR = build/x16_guard_fault
X16_XCHECK_DIR = build/x16_xcheck

# FILE LISTS
# The kit's models and the clock gate's as the grade's checks read them, then the derivative's RTL.
x16_models = grep -v -e '^rtl/' -e xcheck_tb.sv tb/xcheck.f | sed -e 's|$${PDK_ROOT}|$(PDK_ROOT)|'; printf '%s\n' $(REVISION_MODELS)
x16_rtl = python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' designs/bert_x16.json
x16_bench = sed 's|^tb/bist_guard.sv$$|$(1)|' tb/bench.f

.PHONY: x16-guard guard-unbound-fault x16-xcheck function-bert_x16

# BIST SELECT GUARD
# The mbist run with the guard at the derivative's 12 SRAM wrappers, five a lane and the top's two.
x16-guard: x16-rtl
	mkdir -p $(X16_GUARD_DIR)
	{ $(x16_models); $(x16_rtl); $(call x16_bench,tb/bist_guard.sv); } > $(X16_GUARD_DIR)/files.f
	$(X16_GUARD_SIM) -f $(X16_GUARD_DIR)/files.f > $(X16_GUARD_DIR)/mbist.log 2>&1 || { tail -30 $(X16_GUARD_DIR)/mbist.log; exit 1; }
	grep "^GUARD 12 SRAM wrappers in 12 owning units" $(X16_GUARD_DIR)/mbist.log
	! grep "BENCH FAIL" $(X16_GUARD_DIR)/mbist.log
	grep -q "^BENCH PASS" $(X16_GUARD_DIR)/mbist.log

# The guard must fail on the derivative with its report bound to bert, which the design does not
# hold, bound to lane, which stands twice below the top, and with the report's bind left out. The
# bench's own checks must pass in every case: $(call guard_unbound_case,CASE,REPORTS).
guard_unbound_case = mkdir -p $(X16_GUARD_FAULT_DIR)/$(1); \
	sed -f tests/cases/guard_unbound_$(1).sed tb/bist_guard.sv > $(X16_GUARD_FAULT_DIR)/$(1)/bist_guard.sv; \
	if cmp -s tb/bist_guard.sv $(X16_GUARD_FAULT_DIR)/$(1)/bist_guard.sv; then echo "case $(1) changed nothing"; exit 1; fi; \
	{ $(x16_models); $(x16_rtl); $(call x16_bench,$(X16_GUARD_FAULT_DIR)/$(1)/bist_guard.sv); } > $(X16_GUARD_FAULT_DIR)/$(1)/files.f; \
	if $(X16_GUARD_SIM) -f $(X16_GUARD_FAULT_DIR)/$(1)/files.f > $(X16_GUARD_FAULT_DIR)/$(1)/mbist.log 2>&1 \
	    && ! grep -q "BENCH FAIL" $(X16_GUARD_FAULT_DIR)/$(1)/mbist.log; then \
	    echo "the BIST select guard passed in case $(1)"; exit 1; fi; \
	grep "BIST guard: $(2) reports bound, expected one at the top (bert_x16)" $(X16_GUARD_FAULT_DIR)/$(1)/mbist.log; \
	if grep "^CHECK .*FAILED" $(X16_GUARD_FAULT_DIR)/$(1)/mbist.log; then exit 1; fi; \
	grep -q "^BENCH PASS" $(X16_GUARD_FAULT_DIR)/$(1)/mbist.log

guard-unbound-fault: x16-rtl
	rm -rf $(X16_GUARD_FAULT_DIR)
	$(call guard_unbound_case,other_top,0)
	$(call guard_unbound_case,lane,2)
	grep -m 1 "BIST guard: bert_tb.dut.u_sequencer.u_program lies outside bert_tb.dut.u_lane[01], where the report is bound" \
	    $(X16_GUARD_FAULT_DIR)/lane/mbist.log
	$(call guard_unbound_case,no_report,0)

# FOUR-STATE CHECK
x16-xcheck: x16-rtl
	mkdir -p $(X16_XCHECK_DIR)
	{ $(x16_models); $(x16_rtl); echo tb/xcheck_tb.sv; } > $(X16_XCHECK_DIR)/files.f
	$(X16_SIM) --top xcheck_tb -f $(X16_XCHECK_DIR)/files.f > $(X16_XCHECK_DIR)/xcheck.log 2>&1 || { tail -20 $(X16_XCHECK_DIR)/xcheck.log; exit 1; }
	grep -q "XCHECK PASS" $(X16_XCHECK_DIR)/xcheck.log

# SIGN-OFF
# The derivative's function checks in a folder of their own, as the other levels' are.
function-bert_x16: x16-rtl
	$(SIGNOFF) signoff/bert_x16.toml --only $(FUNCTION_CHECKS) -j $(JOBS) --out build/signoff/bert_x16.function
