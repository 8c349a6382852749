# POWER SCENARIOS
# Each level's power and IR drop in each scenario of signoff/power, every run in its own folder
# (build/so/LEVEL_SCENARIO). The lane runs first, since the top's scenario files carry its figures.
POWER_SCENARIOS = compare sweep mbist
POWER_RUNS = build/so
POWER_CHECKS = power,ir

# One level's scenarios side by side, each to its own log; a run that fails or gives no verdict stops.
power_level = for scenario in $(POWER_SCENARIOS); do \
	    ( $(SIGNOFF) signoff/$(1)_1066.toml -D power_scenario=$$scenario --only $(POWER_CHECKS) \
	        --out $(POWER_RUNS)/$(1)_$$scenario > $(POWER_RUNS)/$(1)_$$scenario.log 2>&1; \
	      echo $$? > $(POWER_RUNS)/$(1)_$$scenario.rc ) & \
	done; wait; \
	for scenario in $(POWER_SCENARIOS); do \
	    grep -E "^SIGNOFF (PASS|PARTIAL|OPEN|FAIL)" $(POWER_RUNS)/$(1)_$$scenario.log || exit 1; \
	    [ "$$(cat $(POWER_RUNS)/$(1)_$$scenario.rc)" = 0 ] || exit 1; \
	done

.PHONY: power-runs power-idle power-table power-table-fault power-check power-check-fault
power-runs:
	mkdir -p $(POWER_RUNS)
	$(call power_level,lane)
	$(call power_level,bert)

# REVISION
# The revision's runs of every scenario against power/targets.txt, and each top scenario's lane
# figure against the lane's run of the same scenario.
POWER_REVISION_RUNS = build/power_1066
power-check:
	$(MAKE) power-runs POWER_RUNS=$(POWER_REVISION_RUNS)
	python3 scripts/check_power.py $(POWER_REVISION_RUNS) | tee $(POWER_REVISION_RUNS)/check.log

# The check must fail on a lane above its compare target, and on one more than 2% above release 1.3.
power-check-fault:
	! python3 scripts/check_power.py tests/cases/power_over --targets tests/cases/power_over/targets.txt \
	    > build/power_check_fault.log
	grep "^FAIL lane compare 41.200 mW (at most 37.9)" build/power_check_fault.log
	! python3 scripts/check_power.py tests/cases/power_over --targets tests/cases/power_over/targets_growth.txt \
	    > build/power_check_fault.log
	grep "^FAIL lane compare +3.00% against release 1.3's 40.0 mW (at most +2.0%)" build/power_check_fault.log
	[ $$(grep -c "^FAIL" build/power_check_fault.log) = 1 ]

# IDLE REGISTERS
# The bench is built as the sign-off builds it, with the SRAM models of the sign-off's own bench run
# and a probe bound into it, so the windows and traces fall on the sign-off's own times.
POWER_TRACE = build/power_trace
POWER_MODELS ?= $(POWER_RUNS)/lane_bench/bench/models.sv
POWER_INSTANCES ?= $(POWER_RUNS)/lane_compare/power/instances.tsv
POWER_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/bert_1066.json"))["files"]))')
POWER_WINDOWS = compare=$(POWER_TRACE)/workload.vcd:258.75:31170 \
    sweep=$(POWER_TRACE)/map.vcd:48176.25:48663.75 \
    mbist=$(POWER_TRACE)/mbist.vcd:20306.25:58833.75

power-idle:
	$(SIGNOFF) signoff/lane_1066.toml --only bench --out $(POWER_RUNS)/lane_bench > $(POWER_RUNS)/lane_bench.log 2>&1
	test -f $(POWER_MODELS) || { echo "no sign-off models $(POWER_MODELS)"; exit 1; }
	rm -rf $(POWER_TRACE)
	mkdir -p $(POWER_TRACE)
	verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
	    -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --Mdir $(POWER_TRACE)/obj --cc --main --exe \
	    --prefix Vbench --top-module bert_tb -o bench --x-initial unique --x-assign unique --trace --trace-max-array 64 \
	    -I$(POWER_BUILD)/rtl/common -I$(POWER_BUILD)/rtl/top -Itb -I$(POWER_BUILD)/rtl/lane \
	    $(POWER_MODELS) $(POWER_FILES) tb/bert_model.sv tb/phy_model.sv tb/bert_tb.sv power/trace_probe.sv \
	    > $(POWER_TRACE)/build.log 2>&1
	$(MAKE) -s -C $(POWER_TRACE)/obj -f Vbench.mk -j 2 OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE= >> $(POWER_TRACE)/build.log 2>&1

# trace runs
	$(POWER_TRACE)/obj/bench +verilator+seed+1 +test=workload +period_ns=7.5 +power_vcd=$(POWER_TRACE)/workload.vcd \
	    > $(POWER_TRACE)/workload.log 2>&1
	$(POWER_TRACE)/obj/bench +verilator+seed+1 +test=map +period_ns=7.5 +power_vcd=$(POWER_TRACE)/map.vcd \
	    +power_vcd_from_ns=48000 > $(POWER_TRACE)/map.log 2>&1
	$(POWER_TRACE)/obj/bench +verilator+seed+1 +test=mbist +period_ns=7.5 +power_vcd=$(POWER_TRACE)/mbist.vcd \
	    +power_vcd_from_ns=20000 > $(POWER_TRACE)/mbist.log 2>&1
	for run in workload map mbist; do grep -q "^BENCH PASS" $(POWER_TRACE)/$$run.log && ! grep -q "BENCH FAIL" $(POWER_TRACE)/$$run.log || { echo "FAIL $$run"; exit 1; }; done
	grep "^POWER sweep_running [01] 4[89]" $(POWER_TRACE)/map.log
	grep -m 2 "^POWER bist_active" $(POWER_TRACE)/mbist.log | tail -1
	python3 scripts/power_idle.py $(POWER_INSTANCES) $(POWER_WINDOWS) --out $(POWER_TRACE)/idle.tsv

# BASELINE TABLE
power-table:
	mkdir -p build/power
	python3 scripts/power_table.py $(foreach scenario,$(POWER_SCENARIOS),$(scenario)=$(POWER_RUNS)/lane_$(scenario)) \
	    --idle $(POWER_TRACE)/idle.tsv --rst build/power/lane_1066.rst | tee build/power/lane_1066.txt

# The table must fail on a truncated instance table and on a missing run.
power-table-fault:
	rm -rf build/power_fault
	mkdir -p build/power_fault
	! python3 scripts/power_table.py truncated=tests/cases/power_truncated > build/power_fault/truncated.log
	grep "^FAIL tests/cases/power_truncated/power/instances.tsv:5: 3 columns, expected 6" build/power_fault/truncated.log
	! python3 scripts/power_table.py missing=build/power_fault/none > build/power_fault/missing.log
	grep "^FAIL no instance table build/power_fault/none/power/instances.tsv" build/power_fault/missing.log
