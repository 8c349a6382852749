# DERIVATIVE CHECKS
# The own checks of bert_x16's routed top, with the grade's lane (build/lane_1066) and the lane's
# sign-off run lane_1066 of the same build.
X16_RESULTS = build/bert_x16/results/ihp-sg13g2/bert_x16/base
X16_FLAT_DIR = build/flat_x16
X16_POWER_RUNS = build/power_x16
X16_SCENARIOS = compare sweep mbist

.PHONY: x16-flat-timing x16-flat-timing-fault x16-antenna-strict x16-power-runs x16-power-check x16-power-check-fault

# FLAT TIMING
# Both lanes' routed netlists and parasitics under the top, every mode at three corners.
x16-flat-timing:
	test -d build/signoff/lane_1066 -a -d build/signoff/bert_x16 || { echo "the lane_1066 and bert_x16 sign-off runs must exist"; exit 1; }
	$(MAKE) GRADE=x16 flat-timing

# The check must fail on the derivative's flat reports when it expects the 32-bit block's four lanes.
x16-flat-timing-fault:
	! python3 scripts/check_timing.py bert --stage flat --reports $(X16_FLAT_DIR) --hold --corners "$(FLAT_CORNERS)" \
	    > build/flat_x16_fault.log
	grep "timing_flat_func_slow.rpt: violator classes or clock arrivals missing" build/flat_x16_fault.log

# STRICT ANTENNA CHECK
# The merged GDS with both lanes' layout in it.
x16-antenna-strict:
	$(MAKE) antenna-strict ANTENNA_GDS=$(X16_RESULTS)/6_final.gds ANTENNA_DIR=build/antenna_x16 ANTENNA_TOP=bert_x16

# POWER
# Each scenario of signoff/power/bert_x16.*.toml at the typical corner, with IR drop, against
# x16/power_targets.txt; each scenario file must count the lanes at the grade's lane run of the same
# scenario (make GRADE=1066 power-check, build/power_1066).
x16-power-runs:
	rm -rf $(X16_POWER_RUNS)
	mkdir -p $(X16_POWER_RUNS)
	for scenario in $(X16_SCENARIOS); do \
	    ( $(SIGNOFF) signoff/bert_x16.toml -D power_scenario=$$scenario --only power,ir \
	        --out $(X16_POWER_RUNS)/bert_x16_$$scenario > $(X16_POWER_RUNS)/bert_x16_$$scenario.log 2>&1; \
	      echo $$? > $(X16_POWER_RUNS)/bert_x16_$$scenario.rc ) & \
	done; wait; \
	for scenario in $(X16_SCENARIOS); do \
	    grep -E "^SIGNOFF (PASS|PARTIAL|OPEN|FAIL)" $(X16_POWER_RUNS)/bert_x16_$$scenario.log || exit 1; \
	    [ "$$(cat $(X16_POWER_RUNS)/bert_x16_$$scenario.rc)" = 0 ] || exit 1; \
	done

x16-power-check:
	for scenario in $(X16_SCENARIOS); do \
	    test -f build/power_1066/lane_$$scenario/report.json || { echo "no lane run of $$scenario in build/power_1066"; exit 1; }; \
	done
	$(MAKE) x16-power-runs
	python3 scripts/check_power.py $(X16_POWER_RUNS) --targets x16/power_targets.txt --lane-runs build/power_1066 \
	    | tee $(X16_POWER_RUNS)/check.log

# The check must fail on the derivative's runs held to caps below their figures, and on lane runs whose
# power differs from the figure that the scenario files count.
x16-power-check-fault:
	! python3 scripts/check_power.py $(X16_POWER_RUNS) --targets tests/cases/power_x16/targets_low.txt \
	    --lane-runs build/power_1066 > build/power_x16_fault.log
	grep "^FAIL bert_x16 sweep .* mW (at most 50.0)" build/power_x16_fault.log
	! python3 scripts/check_power.py $(X16_POWER_RUNS) --targets x16/power_targets.txt \
	    --lane-runs tests/cases/power_x16/lanes > build/power_x16_lanes_fault.log
	grep "^FAIL bert_x16 compare counts each lane at 26.571 mW, the lane's run gave 30.000" build/power_x16_lanes_fault.log

# POWER WINDOWS
# The times of the map run's first sweep and the mbist run's BIST pass on the derivative, from the
# bench with a probe bound into it. The sweep's window keeps the grade's span from lane 0's first
# dwell (2 cycles after the sweep starts, 65 cycles long), the mbist window is the first time
# bist_active is high; signoff/power/bert_x16.*.toml must give exactly these times.
X16_WINDOWS = build/x16_windows
x16-power-windows: x16-rtl
	rm -rf $(X16_WINDOWS)
	mkdir -p $(X16_WINDOWS)
	{ $(x16_models); $(x16_rtl); $(call x16_bench,tb/bist_guard.sv); echo x16/window_probe.sv; } > $(X16_WINDOWS)/files.f
	for run in map mbist; do \
	    $(X16_SIM) --top bert_tb +test=$$run +period_ns=7.5 -f $(X16_WINDOWS)/files.f > $(X16_WINDOWS)/$$run.log 2>&1 \
	        || { tail -20 $(X16_WINDOWS)/$$run.log; exit 1; }; \
	    grep -q "^BENCH PASS" $(X16_WINDOWS)/$$run.log || { echo "the $$run run did not pass"; exit 1; }; \
	done
	python3 x16/windows.py $(X16_WINDOWS)/map.log $(X16_WINDOWS)/mbist.log --period 7.5 \
	    --scenarios signoff/power/bert_x16 | tee $(X16_WINDOWS)/windows.txt
