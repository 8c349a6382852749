SHELL = /bin/bash
.SHELLFLAGS = -o pipefail -ec
.DEFAULT_GOAL := all

# SPEED GRADES
# GRADE=1066 makes the 1,066 MT/s grade (core clock 7.5 ns): its folders and sign-off runs carry the
# suffix _1066 (build/lane_1066, build/bert_1066, lane_1066, bert_1066), and its synthesis, flow and
# constraints take SPEED_GRADE=1066. Without it every target is the 1,000 MT/s grade's.
# GRADE=x16 makes the 16-bit derivative: its top bert_x16 at the 1,066 MT/s grade's clocks over two of
# that grade's lanes, in folders with the suffix _x16 (build/bert_x16, bert_x16); the lane's folders
# and runs stay the grade's.
GRADE ?= 1000
ifeq ($(filter $(GRADE),1000 1066 x16),)
$(error GRADE must be 1000, 1066 or x16, not '$(GRADE)')
endif
SPEED = $(if $(filter 1000,$(GRADE)),1000,1066)
SUFFIX = $(if $(filter 1000,$(GRADE)),,_$(GRADE))
LANE_SUFFIX = $(if $(filter 1000,$(GRADE)),,_1066)
TOP = $(if $(filter x16,$(GRADE)),bert_x16,bert)
LANES = $(if $(filter x16,$(GRADE)),2,4)
PERIOD = $(if $(filter 1000,$(GRADE)),8.0,7.5)
# The constraints read SPEED_GRADE from the environment: only the grade's own steps may set it.
unexport SPEED_GRADE
grade_env = $(if $(SUFFIX),SPEED_GRADE=$(SPEED))
# A level's folder suffix and its module: the lane is the grade's at x16 too.
level_suffix = $(if $(filter lane,$(1)),$(LANE_SUFFIX),$(SUFFIX))
level_module = $(if $(filter bert,$(1)),$(TOP),$(1))

# Where the stock flow leaves each level's stages
SYNTH_DIR_lane = build/lane$(LANE_SUFFIX)/synth
SYNTH_DIR_bert = build/bert$(SUFFIX)/synth
results = build/$(1)$(call level_suffix,$(1))/results/ihp-sg13g2/$(call level_module,$(1))/base
flow_reports = build/$(1)$(call level_suffix,$(1))/reports/ihp-sg13g2/$(call level_module,$(1))/base
LANE_VIEWS = build/lane$(LANE_SUFFIX)/views
FLOW_SYNTH_lane = build/lane$(LANE_SUFFIX)/synth/synth.v
FLOW_SYNTH_bert = build/bert$(SUFFIX)/synth/synth.v
JOBS ?= 7

include tools/tools.mk

.PHONY: all synth lane-place lane-views bert-place flow signoff ci clean
all: flow

# SYNTHESIS
synth: $(FLOW_SYNTH_lane) $(FLOW_SYNTH_bert)

# LANE
# The lane is laid out first, because the top reads its abstract and timing views.
LANE_STAGE ?= place
lane-place: $(FLOW_SYNTH_lane)
	$(call flow_make,lane) $(LANE_STAGE)
	$(call flow_make,lane) images

lane-views: lane-place
	$(call flow_make,lane) views

# TOP
# The derivative's top reads the grade's routed lane as it stands: its synthesis only needs the lane's
# views to exist, since making them here would lay out the lane at placement and write its views
# from that.
BERT_STAGE ?= place
$(FLOW_SYNTH_bert): | $(if $(filter x16,$(GRADE)),x16-lane,lane-views)

bert-place: lane-views $(FLOW_SYNTH_bert)
	$(call flow_make,bert) $(BERT_STAGE)
	$(call flow_make,bert) images

# Both levels through GDS, the lane's views written from its routed layout,
# then the routed timing of every mode with hold.
.PHONY: bert-route
bert-route:
	$(MAKE) bert-place LANE_STAGE=finish BERT_STAGE=finish ABSTRACT_SOURCE=6_final
	$(call flow_make,lane) mode_timing TIMING_STAGE=6_final
	$(call flow_make,bert) mode_timing TIMING_STAGE=6_final
	python3 scripts/check_timing.py lane --stage 6_final --hold --reports $(call flow_reports,lane)
	python3 scripts/check_timing.py bert --stage 6_final --hold --reports $(call flow_reports,bert)

# Both levels of a grade from its RTL; with GRADE=x16 the derivative's top on the grade's routed
# lane, which it never lays out again.
flow:
ifeq ($(GRADE),x16)
	$(MAKE) x16-route
else
	$(MAKE) bert-route
endif

# PICTURES
# The committed layout pictures are scaled down from the flow's own images of the final stage.
.PHONY: pictures
pictures:
	mkdir -p doc/images
	convert build/bert$(SUFFIX)/final.png -resize 560x -colors 64 doc/images/bert$(SUFFIX)_final.png
	convert build/lane$(SUFFIX)/final.png -resize 900x -colors 64 doc/images/lane$(SUFFIX)_final.png

# PROJECT CHECKS
.PHONY: flat-timing check-floorplan xcheck xcheck-fault placed-timing check-timing-fault check-floorplan-fault \
    check-timing-gates-fault check-timing-endpoints-fault
# The grade's constraints plan the SRAM lead that the tree builds, so the placed SRAM output margin
# is judged at both grades.
placed-timing:
	$(call flow_make,lane) mode_timing
	$(call flow_make,bert) mode_timing
	python3 scripts/check_timing.py lane --reports $(call flow_reports,lane)
	python3 scripts/check_timing.py bert --reports $(call flow_reports,bert)

# Flat timing of the top with the lanes' routed netlists and parasitics, from both levels' sign-off
# runs, in every mode at the slow, typical and fast corners. FLAT_SIGNOFF and FLAT_DIR time
# other sign-off runs, such as release 1.0's.
FLAT_SIGNOFF ?= build/signoff
FLAT_DIR ?= build/flat$(SUFFIX)
FLAT_CORNERS = slow typ fast
FLAT_TOP_RUN ?= bert$(SUFFIX)
FLAT_TOP_MODULE ?= $(TOP)
FLAT_LANES ?= $(LANES)
.PHONY: flat-timing
flat-timing:
	rm -rf $(FLAT_DIR)
	mkdir -p $(FLAT_DIR)
	for mode in func mbist shift; do \
	  for corner in $(FLAT_CORNERS); do \
	    MODE=$$mode CORNER=$$corner SIGNOFF_DIR=$(FLAT_SIGNOFF) LANE_RUN=lane$(LANE_SUFFIX) TOP_RUN=$(FLAT_TOP_RUN) \
	    TOP_MODULE=$(FLAT_TOP_MODULE) SPEED_GRADE=$(SPEED) REPORT=$(FLAT_DIR)/timing_flat_$${mode}_$$corner.rpt \
	      $(OPENROAD_EXE) -exit scripts/flat_timing.tcl > $(FLAT_DIR)/$${mode}_$$corner.log 2>&1 || exit 1; \
	  done; \
	done
	python3 scripts/check_timing.py bert --stage flat --reports $(FLAT_DIR) --hold --corners "$(FLAT_CORNERS)" \
	    --lanes $(FLAT_LANES)

# Worst slack and violators of every class: the 1,000 MT/s grade against release 1.1's flat timing,
# and the 1,066 MT/s grade against release 1.2's, the grade as first signed off.
FLAT_BEFORE = $(if $(SUFFIX),runs/flat_release_1.2.txt,runs/flat_release_1.1.txt)
.PHONY: flat-compare
flat-compare:
	python3 scripts/flat_compare.py $(FLAT_BEFORE) $(FLAT_DIR) --rst $(FLAT_DIR)/compare.rst | tee $(FLAT_DIR)/compare.log

# The floorplan check must fail on settings that move the keep-out and raise the top layer.
check-floorplan-fault:
	! openroad -python -exit scripts/check_floorplan.py lane --config tests/cases/lane_wrong_settings.mk

# The timing check must fail on reports with a negative setup slack, and on flat reports that lack
# the violators by class and one lane's clock arrivals.
check-timing-fault:
	! python3 scripts/check_timing.py lane --reports tests/cases/timing_negative
	! python3 scripts/check_timing.py bert --stage flat --hold --reports tests/cases/flat_without_classes > build/flat_fault.log
	grep "violator classes or clock arrivals missing" build/flat_fault.log
	! python3 scripts/flat_compare.py runs/flat_release_1.0.txt tests/cases/flat_violator.txt > build/flat_compare_fault.log
	grep "FAIL 1 classes have violators after" build/flat_compare_fault.log

# The flat check must fail on this grade's flat reports with an unconstrained endpoint, and with
# endpoints on held clocks in the functional mode.
check-timing-endpoints-fault:
	rm -rf build/flat_endpoints_fault$(SUFFIX)
	mkdir -p build/flat_endpoints_fault$(SUFFIX)/unconstrained build/flat_endpoints_fault$(SUFFIX)/held
	cp $(FLAT_DIR)/timing_flat_*.rpt build/flat_endpoints_fault$(SUFFIX)/unconstrained
	cp $(FLAT_DIR)/timing_flat_*.rpt build/flat_endpoints_fault$(SUFFIX)/held
	sed -i 's/^unconstrained 0 *$$/unconstrained 1 u_lane2\/fault_case_reg\/D/' \
	    build/flat_endpoints_fault$(SUFFIX)/unconstrained/timing_flat_shift_fast.rpt
	sed -i 's/^held_clock 0$$/held_clock 12/' build/flat_endpoints_fault$(SUFFIX)/held/timing_flat_func_slow.rpt
	! cmp -s $(FLAT_DIR)/timing_flat_shift_fast.rpt build/flat_endpoints_fault$(SUFFIX)/unconstrained/timing_flat_shift_fast.rpt
	! cmp -s $(FLAT_DIR)/timing_flat_func_slow.rpt build/flat_endpoints_fault$(SUFFIX)/held/timing_flat_func_slow.rpt
	! python3 scripts/check_timing.py bert --stage flat --hold --reports build/flat_endpoints_fault$(SUFFIX)/unconstrained \
	    --corners "$(FLAT_CORNERS)" > build/flat_endpoints_fault$(SUFFIX)/unconstrained.log
	grep "1 unconstrained endpoints" build/flat_endpoints_fault$(SUFFIX)/unconstrained.log
	! python3 scripts/check_timing.py bert --stage flat --hold --reports build/flat_endpoints_fault$(SUFFIX)/held \
	    --corners "$(FLAT_CORNERS)" > build/flat_endpoints_fault$(SUFFIX)/held.log
	grep "12 endpoints on held clocks in mode func" build/flat_endpoints_fault$(SUFFIX)/held.log

# The flat check must fail on this grade's flat reports without the clock gate enable figures.
check-timing-gates-fault:
	rm -rf build/flat_gates_fault$(SUFFIX)
	mkdir -p build/flat_gates_fault$(SUFFIX)
	for report in $(FLAT_DIR)/timing_flat_*.rpt; do \
	    grep -v -E '^(gates|gate_setup_wns|gate_hold_wns) ' $$report > build/flat_gates_fault$(SUFFIX)/$$(basename $$report); \
	done
	! python3 scripts/check_timing.py bert --stage flat --hold --reports build/flat_gates_fault$(SUFFIX) \
	    --corners "$(FLAT_CORNERS)" > build/flat_gates_fault$(SUFFIX)/check.log
	grep "no clock gate enable figures" build/flat_gates_fault$(SUFFIX)/check.log

check-floorplan:
	$(grade_env) openroad -python -exit scripts/check_floorplan.py lane
	$(grade_env) openroad -python -exit scripts/check_floorplan.py bert

# The four-state check and the guard simulate the grade's RTL: rtl/ itself, for the 1,066 MT/s grade
# the patched copy under build/power, and for the derivative its own copy under build/x16.
GRADE_RTL_PREFIX = $(if $(filter x16,$(GRADE)),build/x16/,$(if $(SUFFIX),$(POWER_BUILD)/))
.PHONY: grade-rtl
grade-rtl: $(if $(filter x16,$(GRADE)),x16-rtl,$(if $(SUFFIX),power-rtl))

xcheck: grade-rtl
	mkdir -p build/xcheck$(SUFFIX)
	sed -e 's|$${PDK_ROOT}|$(PDK_ROOT)|' -e 's|^rtl/|$(GRADE_RTL_PREFIX)rtl/|' tb/xcheck.f > build/xcheck$(SUFFIX)/files.f
	$(SIM) -DFUNCTIONAL --top xcheck_tb -f build/xcheck$(SUFFIX)/files.f > build/xcheck$(SUFFIX)/xcheck.log 2>&1 || { tail -20 build/xcheck$(SUFFIX)/xcheck.log; exit 1; }
	grep -q "XCHECK PASS" build/xcheck$(SUFFIX)/xcheck.log

# The four-state check must fail on a copy of the RTL with a deliberate fault.
xcheck-fault:
	rm -rf build/xcheck_fault
	mkdir -p build/xcheck_fault
	cp -r rtl build/xcheck_fault/rtl
	cd build/xcheck_fault && patch -s -p1 < $(CURDIR)/tests/cases/xcheck_enable_never_cleared.patch
	sed -e 's|$${PDK_ROOT}|$(PDK_ROOT)|' -e 's|^rtl/|build/xcheck_fault/rtl/|' tb/xcheck.f > build/xcheck_fault/files.f
	if $(SIM) -DFUNCTIONAL --top xcheck_tb -f build/xcheck_fault/files.f > build/xcheck_fault/xcheck.log 2>&1 \
	    && grep -q "XCHECK PASS" build/xcheck_fault/xcheck.log; then \
	    echo "the four-state check passed on a faulty copy"; exit 1; fi
	grep "XCHECK FAIL" build/xcheck_fault/xcheck.log

# BIST SELECT GUARD
# The mbist run with the guard bound to every SRAM wrapper, in the simulator: all 22 must be bound.
# The sign-off's design check refuses a bench that binds into the design, so the guard runs here
# and not in the sign-off's bench runs.
GUARD_SIM = $(SIM) -DFUNCTIONAL --top bert_tb +test=mbist +period_ns=$(PERIOD)
guard_files = { grep -v xcheck_tb.sv tb/xcheck.f; cat tb/bench.f; } | sed -e 's|$${PDK_ROOT}|$(PDK_ROOT)|' -e 's|^rtl/|$(1)rtl/|'

.PHONY: guard guard-fault
guard: grade-rtl
	mkdir -p build/guard$(SUFFIX)
	$(call guard_files,$(GRADE_RTL_PREFIX)) > build/guard$(SUFFIX)/files.f
	$(GUARD_SIM) -f build/guard$(SUFFIX)/files.f > build/guard$(SUFFIX)/mbist.log 2>&1 || { tail -30 build/guard$(SUFFIX)/mbist.log; exit 1; }
	grep "^GUARD 22 SRAM wrappers in 22 owning units" build/guard$(SUFFIX)/mbist.log
	! grep "BENCH FAIL" build/guard$(SUFFIX)/mbist.log
	grep -q "^BENCH PASS" build/guard$(SUFFIX)/mbist.log

# The guard must fail on a copy of the RTL whose top macros are enabled 3 cycles after the select
# rises, and on a copy without the address hold of the program and results SRAMs, whose addresses
# then move 2 cycles before it rises. In both runs nothing else may fail.
guard_case = if $(GUARD_SIM) -f build/guard_fault/$(1)/files.f > build/guard_fault/$(1)/mbist.log 2>&1 \
	    && ! grep -q "BENCH FAIL" build/guard_fault/$(1)/mbist.log; then \
	    echo "the BIST select guard passed in case $(1)"; exit 1; fi
guard_other_failures = grep "BENCH FAIL" build/guard_fault/$(1)/mbist.log | grep -v -e "BIST guard: [0-9]* failed checks" $(2)

guard-fault:
	rm -rf build/guard_fault
	mkdir -p build/guard_fault/three_cycles build/guard_fault/address

# enabled 3 cycles after
	cp -r rtl build/guard_fault/three_cycles/rtl
	cd build/guard_fault/three_cycles && patch -s -p1 < $(CURDIR)/tests/cases/guard_three_cycles.patch
	$(call guard_files,build/guard_fault/three_cycles/) > build/guard_fault/three_cycles/files.f
	$(call guard_case,three_cycles)
	grep "BIST guard: .* enabled 3 cycles after" build/guard_fault/three_cycles/mbist.log
	! grep "^CHECK .*FAILED" build/guard_fault/three_cycles/mbist.log
	grep -q "^BENCH PASS" build/guard_fault/three_cycles/mbist.log

# address moves without the hold
	cp -r rtl build/guard_fault/address/rtl
	cd build/guard_fault/address && patch -s -p1 < $(CURDIR)/tests/cases/guard_address_moves.patch
	$(call guard_files,build/guard_fault/address/) > build/guard_fault/address/files.f
	$(call guard_case,address)
	grep -m 1 "BIST guard: bert_tb.dut.u_sequencer.u_program: the address moved" build/guard_fault/address/mbist.log
	grep -m 1 "BIST guard: bert_tb.dut.u_results.u_results: the address moved" build/guard_fault/address/mbist.log
	! $(call guard_other_failures,address,-e "u_sequencer.u_program: the address moved" -e "u_results.u_results: the address moved")
	grep "^GUARD 22 SRAM wrappers in 22 owning units" build/guard_fault/address/mbist.log
	! grep "^CHECK .*FAILED" build/guard_fault/address/mbist.log
	grep -q "^BENCH PASS" build/guard_fault/address/mbist.log

# Shift test of every chain of the routed top against the pins and lengths of the STIL scan description,
# after the chain files' own checks. With GRADE=1066 it reads the grade's netlists, chain files and STIL
# (build/handoff_1066/scan/bert.stil) and writes build/scan_1066 and build/scan_fault_1066. With
# GRADE=x16 it shifts the 12 chains of bert_x16 over two of the grade's lanes
# (build/handoff_x16/scan/bert_x16.stil, build/scan_x16).
.PHONY: scan-sim scan-sim-fault
SCAN_DIR = build/scan$(SUFFIX)
SCAN_FAULT_DIR = build/scan_fault$(SUFFIX)
SCAN_CHAINS = $(call results,lane)/scan_chains.txt $(call results,bert)/scan_chains.txt

# The derivative's top module and lane count reach the bench as defines and the chain scripts as
# options. Both are left out at the 32-bit block's grades, whose defaults they are.
TB_DEFINES = $(if $(filter x16,$(GRADE)),-DBERT_TOP=$(TOP) -DBERT_LANES=$(LANES))
TOP_OPTIONS = $(if $(filter x16,$(GRADE)),--lanes $(LANES) --top $(TOP))
SCAN_SIM = $(strip $(SIM) -DFUNCTIONAL -nospecify --threads 4 --top scan_tb $(TB_DEFINES))
SCAN_LENGTHS = $(strip python3 scripts/scan_lengths.py $(TOP_OPTIONS))
STIL_CHAINS = $(strip python3 handoff/stil_chains.py $(TOP_OPTIONS))

# $(call test_case,PATH): the derivative's own copy of a case under tests/cases/x16, where its chain
# numbers or sizes differ, else the case of tests/cases.
test_case = $(or $(wildcard $(if $(filter x16,$(GRADE)),tests/cases/x16/$(1))),tests/cases/$(1))
scan_files = sed -e 's|$${PDK_ROOT}|$(PDK_ROOT)|' -e 's|$${LANE_NETLIST}|'"$(1)"'|' -e 's|$${TOP_NETLIST}|$(call results,bert)/6_final.v|' tb/scan.f

scan-sim: handoff-scan
	mkdir -p $(SCAN_DIR)
	$(SCAN_LENGTHS) $(SCAN_CHAINS) | tee $(SCAN_DIR)/chains.log
	$(STIL_CHAINS) $(STIL) --plusargs $(SCAN_DIR)/chains.f | tee -a $(SCAN_DIR)/chains.log
	$(call scan_files,$(call results,lane)/6_final.v) > $(SCAN_DIR)/files.f
	$(SCAN_SIM) -f $(SCAN_DIR)/files.f -f $(SCAN_DIR)/chains.f > $(SCAN_DIR)/scan.log 2>&1 || { tail -30 $(SCAN_DIR)/scan.log; exit 1; }
	grep -e "^chain .* walking one" -e "shift cycles" -e "SCAN PASS" $(SCAN_DIR)/scan.log
	grep -q "SCAN PASS" $(SCAN_DIR)/scan.log

# The scan test must reject unbalanced chain files, a chain ending on a synchronizer, and lane netlists
# with two scan inputs exchanged, at the same position of two chains and at different ones. The
# derivative's bad top chain file holds its own chains 8 to 11, and its scan description must be
# refused where the 32-bit block's is expected.
SCAN_LAST_CHAIN = $(if $(filter x16,$(GRADE)),11,19)
scan-sim-fault: handoff-scan
	rm -rf $(SCAN_FAULT_DIR)
	mkdir -p $(SCAN_FAULT_DIR)
	! $(SCAN_LENGTHS) tests/cases/scan_chains_bad/lane.txt $(call test_case,scan_chains_bad/top.txt) > $(SCAN_FAULT_DIR)/chains.log
	grep "FAIL lane chain 3" $(SCAN_FAULT_DIR)/chains.log
	grep "FAIL $(TOP) chain $(SCAN_LAST_CHAIN) ends on the reset flop" $(SCAN_FAULT_DIR)/chains.log
ifeq ($(GRADE),x16)
# the derivative's description read as the 32-bit block's
	! python3 handoff/stil_chains.py $(STIL) --plusargs $(SCAN_FAULT_DIR)/other_top.f > $(SCAN_FAULT_DIR)/other_top.log
	grep "expected 'bert scan chains' alone" $(SCAN_FAULT_DIR)/other_top.log
	grep "12 chains, bert with 4 lanes has 20" $(SCAN_FAULT_DIR)/other_top.log
	test ! -e $(SCAN_FAULT_DIR)/other_top.f
endif
	$(STIL_CHAINS) $(STIL) --plusargs $(SCAN_FAULT_DIR)/chains.f > /dev/null
	for case in same_position lengths; do \
	    python3 scripts/scan_swap.py $(call results,lane)/scan_chains.txt $(call results,lane)/6_final.v \
	        tests/cases/scan_swap_$$case.txt $(SCAN_FAULT_DIR)/lane_$$case.v; \
	    $(call scan_files,$(SCAN_FAULT_DIR)/lane_$$case.v) > $(SCAN_FAULT_DIR)/files_$$case.f; \
	    if $(SCAN_SIM) -f $(SCAN_FAULT_DIR)/files_$$case.f -f $(SCAN_FAULT_DIR)/chains.f > $(SCAN_FAULT_DIR)/$$case.log 2>&1 \
	        && grep -q "SCAN PASS" $(SCAN_FAULT_DIR)/$$case.log; then \
	        echo "the scan test passed on the lane netlist of $$case"; exit 1; fi; \
	    grep "SCAN FAIL" $(SCAN_FAULT_DIR)/$$case.log; \
	done

include handoff/scan.mk

# STRICT ANTENNA CHECK
# The kit's antenna deck, changed at run time so that a diode counts only on the metal levels that
# join it to the gate, on the top's merged GDS with the lanes' layout in it. The sign-off's own check
# reads the lane as an abstract without antenna values, and the kit's deck credits a diode that only
# a higher metal joins, so neither sees a lane input whose diode comes too late.
# Each edit of the deck must have taken, or the deck would still credit such a diode. The deck
# resolves a relative report path against the GDS's folder, so both paths are absolute.
ANTENNA_DECKS = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
ANTENNA_GDS ?= $(call results,bert)/6_final.gds
ANTENNA_DIR ?= build/antenna$(SUFFIX)
ANTENNA_THREADS ?= 4
ANTENNA_TOP ?= $(TOP)
ANTENNA_TIMEOUT ?= 3600
ANTENNA_ACCEPTED = signoff/antenna_accepted.txt

.PHONY: antenna-strict antenna-strict-fault
antenna-strict:
	rm -rf $(ANTENNA_DIR)
	mkdir -p $(ANTENNA_DIR)
	test -f $(ANTENNA_GDS) || { echo "no GDS $(ANTENNA_GDS)"; exit 1; }
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	    -e "s|^ *script_dir = .*|script_dir = '$(ANTENNA_DECKS)'|" $(ANTENNA_DECKS)/antenna.drc > $(ANTENNA_DIR)/strict.drc
	! grep -q 'area(d) > 0.16 ? 1 : 0' $(ANTENNA_DIR)/strict.drc
	grep -q '{ "d" => diode, var =>' $(ANTENNA_DIR)/strict.drc
	grep -q 'area(d) > 0.16 ? 0 : area(#{var})' $(ANTENNA_DIR)/strict.drc
	grep -q "^ *script_dir = '$(ANTENNA_DECKS)'" $(ANTENNA_DIR)/strict.drc
	timeout $(ANTENNA_TIMEOUT) klayout -b -r $(ANTENNA_DIR)/strict.drc -rd input=$(abspath $(ANTENNA_GDS)) -rd topcell=$(ANTENNA_TOP) \
	    -rd report=$(abspath $(ANTENNA_DIR))/antenna.lyrdb -rd threads=$(ANTENNA_THREADS) > $(ANTENNA_DIR)/klayout.log 2>&1 \
	    || { tail -20 $(ANTENNA_DIR)/klayout.log; echo "the strict antenna deck did not finish"; exit 1; }
	$(PYTHON_EXE) scripts/antenna_strict.py $(ANTENNA_DIR)/antenna.lyrdb --gds $(ANTENNA_GDS) \
	    --accepted $(ANTENNA_ACCEPTED) --report $(ANTENNA_DIR)/antenna_strict.rpt --top $(ANTENNA_TOP)

# The report must fail on a missing database, one without rule categories, a value it cannot read,
# an item not accepted and an accepted ratio above 220, and pass an item accepted at its ratio. A file
# that is no GDS must stop the deck.
ANTENNA_CASES = tests/cases/antenna_strict
antenna_report = $(PYTHON_EXE) scripts/antenna_strict.py $(1) --report build/antenna_cases/$(2).rpt $(3) \
    > build/antenna_cases/$(2).log 2>&1

.PHONY: antenna-strict-report-fault
antenna-strict-report-fault:
	rm -rf build/antenna_cases
	mkdir -p build/antenna_cases
	! $(call antenna_report,build/antenna_cases/missing.lyrdb,missing)
	grep "FAIL: no report database" build/antenna_cases/missing.rpt
	! $(call antenna_report,$(ANTENNA_CASES)/no_categories.lyrdb,no_categories)
	grep "has no rule category" build/antenna_cases/no_categories.rpt
	sed 's/\[#has_diode\] float: 0/has_diode 0/' $(ANTENNA_CASES)/one_item.lyrdb > build/antenna_cases/unreadable.lyrdb
	! $(call antenna_report,build/antenna_cases/unreadable.lyrdb,unreadable)
	grep "unknown value 'has_diode 0'" build/antenna_cases/unreadable.rpt
	! $(call antenna_report,$(ANTENNA_CASES)/one_item.lyrdb,not_accepted)
	grep "^FAIL Ant.b_Metal4 bert (100.50, 50.50) ratio 214.6$$" build/antenna_cases/not_accepted.rpt
	! $(call antenna_report,$(ANTENNA_CASES)/one_item.lyrdb,above_limit,--accepted $(ANTENNA_CASES)/accepted_above_limit.txt)
	grep "ratio 230 above the accepted limit of 220" build/antenna_cases/above_limit.rpt
	$(call antenna_report,$(ANTENNA_CASES)/one_item.lyrdb,accepted,--accepted $(ANTENNA_CASES)/accepted.txt)
	grep "^ACCEPTED Ant.b_Metal4 bert (100.50, 50.50) ratio 214.6: ratio of the test item" build/antenna_cases/accepted.rpt
	! $(MAKE) antenna-strict ANTENNA_GDS=$(ANTENNA_CASES)/accepted.txt ANTENNA_DIR=build/antenna_cases/not_gds \
	    > build/antenna_cases/not_gds.log 2>&1
	grep "^the strict antenna deck did not finish" build/antenna_cases/not_gds.log

# The check must fail on a copy of the GDS without the diode of one lane input, and only on gates
# of that lane.
ANTENNA_FAULT_CASE = tests/cases/antenna_lane_input.txt
ANTENNA_FAULT_LANE = $(firstword $(shell grep -v '^\#' $(ANTENNA_FAULT_CASE)))
antenna-strict-fault:
	rm -rf build/antenna_fault$(SUFFIX)
	mkdir -p build/antenna_fault$(SUFFIX)
	$(PYTHON_EXE) scripts/antenna_remove_diodes.py $(ANTENNA_GDS) $(ANTENNA_FAULT_CASE) build/antenna_fault$(SUFFIX)/bert.gds
	if $(MAKE) antenna-strict ANTENNA_GDS=build/antenna_fault$(SUFFIX)/bert.gds ANTENNA_DIR=build/antenna_fault$(SUFFIX)/check \
	    > build/antenna_fault$(SUFFIX)/check.log 2>&1; then \
	    echo "the strict antenna check passed without the diode of a lane input"; exit 1; fi
	grep "^FAIL Ant.b_Metal[0-9] bert .* in $(ANTENNA_FAULT_LANE) (lane) / " build/antenna_fault$(SUFFIX)/check/antenna_strict.rpt
	! grep "^FAIL" build/antenna_fault$(SUFFIX)/check/antenna_strict.rpt | grep -v " in $(ANTENNA_FAULT_LANE) (lane) / "

# SIGN-OFF
# Each level's function checks get their own folder, since a run empties it.
.PHONY: function-lane function-bert function-lane_1066 function-bert_1066 early-lane early-bert
FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants
function-lane_1066 function-bert_1066: power-rtl
function-lane function-bert function-lane_1066 function-bert_1066: function-%:
	$(SIGNOFF) signoff/$*.toml --only $(FUNCTION_CHECKS) -j $(JOBS) --out build/signoff/$*.function

# The placed layout's constraints and taps; GRADE=1066 checks the grade's.
early-lane:
	$(SIGNOFF) signoff/lane$(SUFFIX).toml --early $(call results,lane)/3_place.def --out build/signoff/lane$(SUFFIX).early

early-bert:
	$(SIGNOFF) signoff/bert$(SUFFIX).toml --early $(call results,bert)/3_place.def \
	    --out build/signoff/bert$(SUFFIX).early

# Every level of both grades from a clean build to GDS, and the 16-bit derivative's top on the grade's
# lane, the whole sign-off run of each configuration, then each build's own checks that the sign-off
# command does not make and its hand-off set with the read-backs.
# The grades' sign-off runs go side by side, the derivative's beside the grade's top once the grade's
# lane has passed, as do their own checks, and the strict antenna runs and the check's fault case
# (about 12 minutes each), the grade's power scenarios and the current density check of every supply
# grid go beside them. Every step runs even when one before it
# fails, and the target fails if any did; build/beside holds each step's log.
# SIGNOFF_ARGS and GRADE_SIGNOFF_ARGS go to the sign-off runs of the 1,000 MT/s grade and of the 1,066 MT/s
# grade and the derivative
# (--record renews their rows of runs/signoff.csv).
SIGNOFF_ARGS ?=
GRADE_SIGNOFF_ARGS ?= $(SIGNOFF_ARGS)
SIGNOFF_JOBS ?= 5
BESIDE_1000 = antenna-strict antenna-strict-fault release-1.8-check release-1.8-fault
BESIDE_1066 = antenna-strict power-check em-check
GRADE_CHECKS = flat-timing flat-compare check-timing-gates-fault check-timing-endpoints-fault scan-sim guard check-floorplan handoff handoff-fault handoff-sta-fault
CHECKS_1000 = $(GRADE_CHECKS) xcheck check-timing-spare-fault handoff-sta-spare-fault
CHECKS_1066 = $(GRADE_CHECKS) xcheck check-timing-spare-fault handoff-sta-spare-fault check-floorplan-spare-fault \
    scan-spare-fault spare-report spare-report-fault revision-check revision-check-fault \
    revision-sim-fault revision-offset identification-sim identification-sim-synth \
    identification-sim-routed identification-sim-fault identification-sim-1000 identification-sim-handoff em-fault
BESIDE_X16 = antenna-strict
CHECKS_X16 = x16-flat-timing x16-flat-timing-fault scan-sim scan-sim-fault handoff handoff-fault handoff-sta-fault \
    handoff-scan-fault x16-identification-sim-handoff x16-power-windows x16-power-check x16-power-check-fault \
    x16-guard guard-unbound-fault x16-xcheck x16-rtl-fault x16-check-floorplan-fault x16-revision-check \
    x16-identification-sim x16-identification-sim-synth x16-identification-sim-routed x16-identification-sim-fault

# The step's status is written even when it fails: the recipe's shell stops at a failing command.
beside_run = ( status=0; $(1) > build/beside/$(2).log 2>&1 || status=$$?; echo $$status > build/beside/$(2).rc )
beside_verdict = tail -3 build/beside/$(1).log; [ "$$(cat build/beside/$(1).rc 2>/dev/null)" = 0 ] || { echo "FAIL $(1)"; status=1; }

signoff:
	$(MAKE) flow
	$(MAKE) GRADE=1066 flow
	$(MAKE) GRADE=x16 flow
	rm -rf build/beside
	mkdir -p build/beside
	status=0; \
	for check in $(BESIDE_1000); do \
	    $(call beside_run,$(MAKE) $$check ANTENNA_THREADS=2,1000_$$check) & \
	done; \
	for check in $(BESIDE_1066); do \
	    $(call beside_run,$(MAKE) GRADE=1066 $$check ANTENNA_THREADS=2,1066_$$check) & \
	done; \
	for check in $(BESIDE_X16); do \
	    $(call beside_run,$(MAKE) GRADE=x16 $$check ANTENNA_THREADS=2,x16_$$check) & \
	done; \
	$(call beside_run,for name in lane bert; do $(SIGNOFF) signoff/$$name.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) || exit 1; done,1000_signoff) & \
	$(call beside_run,( $(SIGNOFF) signoff/lane_1066.toml -j $(SIGNOFF_JOBS) $(GRADE_SIGNOFF_ARGS) || exit 1; \
	    $(call beside_run,$(SIGNOFF) signoff/bert_x16.toml -j $(SIGNOFF_JOBS) $(GRADE_SIGNOFF_ARGS),x16_signoff) & \
	    $(SIGNOFF) signoff/bert_1066.toml -j $(SIGNOFF_JOBS) $(GRADE_SIGNOFF_ARGS); result=$$?; wait; exit $$result ),1066_signoff) & \
	wait; \
	for grade in 1000 1066 x16; do \
	    $(call beside_verdict,$${grade}_signoff); \
	done; \
	( for check in $(CHECKS_1000); do $(call beside_run,$(MAKE) GRADE=1000 $$check,1000_$$check); done ) & \
	( for check in $(CHECKS_1066); do $(call beside_run,$(MAKE) GRADE=1066 $$check,1066_$$check); done ) & \
	( for check in $(CHECKS_X16); do $(call beside_run,$(MAKE) GRADE=x16 $$check,x16_$$check); done ) & \
	wait; \
	for check in $(BESIDE_1000) $(CHECKS_1000); do \
	    $(call beside_verdict,1000_$$check); \
	done; \
	for check in $(BESIDE_1066) $(CHECKS_1066); do \
	    $(call beside_verdict,1066_$$check); \
	done; \
	for check in $(BESIDE_X16) $(CHECKS_X16); do \
	    $(call beside_verdict,x16_$$check); \
	done; \
	exit $$status

# CONTINUOUS INTEGRATION
ci:
	bash scripts/ci_steps.sh

clean:
	rm -rf build/*

include handoff/handoff.mk
include handoff/sdc.mk
include power/power.mk
include spare/revision.mk
include spare/spare.mk
include power/scenarios.mk
include scripts/checks.mk
include em/em.mk
include x16/x16.mk
include x16/checks.mk
include x16/flow.mk
include tb/tb.mk
