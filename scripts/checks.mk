# SPARE CELLS IN THE CHECKS
# Spare cells (spare_*) go into both levels of the 1,066 MT/s grade after the chains are stitched.
# The checks count them apart, and each of these targets shows a check failing on a spare wired
# against the plan. The floorplan case needs a placed lane with spares, as the grade's build has.
SPARE_FAULT_DIR = build/spare_fault$(SUFFIX)
SPARE_FAULT_DEF ?= $(call results,lane)/3_place.def
SPARE_FAULT_CHAINS ?= $(call results,lane)/scan_chains.txt
SPARE_FAULT_NETLIST ?=

floorplan_fault = $(grade_env) openroad -python -exit scripts/check_floorplan.py lane --def $(1) \
    $(if $(SPARE_FAULT_NETLIST),--netlist $(SPARE_FAULT_NETLIST)) > $(2) 2>&1

.PHONY: check-floorplan-spare-fault
check-floorplan-spare-fault:
	rm -rf $(SPARE_FAULT_DIR)/floorplan
	mkdir -p $(SPARE_FAULT_DIR)/floorplan

# spare flop in a chain
	$(grade_env) openroad -python -exit scripts/spare_fault.py lane tests/cases/spare_in_chain.txt \
	    $(SPARE_FAULT_DEF) $(SPARE_FAULT_DIR)/floorplan/in_chain.def --chains $(SPARE_FAULT_CHAINS) \
	    > $(SPARE_FAULT_DIR)/floorplan/in_chain_make.log 2>&1 || { tail -5 $(SPARE_FAULT_DIR)/floorplan/in_chain_make.log; exit 1; }
	! $(call floorplan_fault,$(SPARE_FAULT_DIR)/floorplan/in_chain.def,$(SPARE_FAULT_DIR)/floorplan/in_chain.log)
	grep "^FAIL no spare flop on a chain (spare_.* on chain 0)" $(SPARE_FAULT_DIR)/floorplan/in_chain.log
	grep "^FAIL spare flops tied off .* SCD not on a sg13g2_tielo" $(SPARE_FAULT_DIR)/floorplan/in_chain.log

# spare flop behind an enable gate
	$(grade_env) openroad -python -exit scripts/spare_fault.py lane tests/cases/floorplan_spare_gated_clock.txt \
	    $(SPARE_FAULT_DEF) $(SPARE_FAULT_DIR)/floorplan/gated.def \
	    > $(SPARE_FAULT_DIR)/floorplan/gated_make.log 2>&1 || { tail -5 $(SPARE_FAULT_DIR)/floorplan/gated_make.log; exit 1; }
	! $(call floorplan_fault,$(SPARE_FAULT_DIR)/floorplan/gated.def,$(SPARE_FAULT_DIR)/floorplan/gated.log)
	grep "^FAIL spare flops tied off .* CLK behind clockgate" $(SPARE_FAULT_DIR)/floorplan/gated.log
	[ $$(grep -c "^FAIL" $(SPARE_FAULT_DIR)/floorplan/gated.log) = 1 ]

# The chain check, the trace and the STIL check must fail on the grade's lane netlist and chain file
# with a spare flop stitched into chain 0, the trace on one with a spare flop's scan enable on scan_en,
# and the STIL check and the shift test on a STIL file that lists a spare flop in chain 0.
SPARE_LANE_NETLIST ?= $(call results,lane)/6_final.v
SPARE_LANE_CHAINS ?= $(call results,lane)/scan_chains.txt
SPARE_TOP_CHAINS ?= $(call results,bert)/scan_chains.txt
spare_trace = python3 handoff/scan_stil.py --liberty $(STDCELL_TYP_LIB) --lane-netlist $(1) \
    --top-netlist $(call results,bert)/6_final.v --lane-chains $(2) --top-chains $(SPARE_TOP_CHAINS)

.PHONY: scan-spare-fault
scan-spare-fault:
	rm -rf $(SPARE_FAULT_DIR)/scan
	mkdir -p $(SPARE_FAULT_DIR)/scan
	python3 scripts/spare_netlist_fault.py $(SPARE_LANE_NETLIST) $(SPARE_LANE_CHAINS) tests/cases/spare_in_chain.txt \
	    $(SPARE_FAULT_DIR)/scan/lane_in_chain.v $(SPARE_FAULT_DIR)/scan/lane_in_chain.txt
	python3 scripts/spare_netlist_fault.py $(SPARE_LANE_NETLIST) $(SPARE_LANE_CHAINS) tests/cases/spare_scan_enable.txt \
	    $(SPARE_FAULT_DIR)/scan/lane_enable.v $(SPARE_FAULT_DIR)/scan/lane_enable.txt

# spare flop in a chain
	! python3 scripts/scan_lengths.py $(SPARE_FAULT_DIR)/scan/lane_in_chain.txt $(SPARE_TOP_CHAINS) \
	    > $(SPARE_FAULT_DIR)/scan/lengths.log
	grep "^FAIL lane chain 0 holds the spare flop spare_" $(SPARE_FAULT_DIR)/scan/lengths.log
	! $(call spare_trace,$(SPARE_FAULT_DIR)/scan/lane_in_chain.v,$(SPARE_FAULT_DIR)/scan/lane_in_chain.txt) \
	    > $(SPARE_FAULT_DIR)/scan/in_chain_trace.log
	grep "^FAIL u_lane0/spare_.*: spare flop on the chain from scan_in\[0\]" $(SPARE_FAULT_DIR)/scan/in_chain_trace.log

# spare flop enabled from scan_en
	! $(call spare_trace,$(SPARE_FAULT_DIR)/scan/lane_enable.v,$(SPARE_FAULT_DIR)/scan/lane_enable.txt) \
	    > $(SPARE_FAULT_DIR)/scan/enable_trace.log
	grep "^FAIL lane: spare flop spare_.* SCE not on a sg13g2_tielo" $(SPARE_FAULT_DIR)/scan/enable_trace.log

# STIL file with a spare flop in a chain
	python3 scripts/stil_fault.py $(STIL) tests/cases/stil_spare_in_chain.txt $(SPARE_FAULT_DIR)/scan/spare_in_chain.stil
	! python3 handoff/stil_chains.py $(SPARE_FAULT_DIR)/scan/spare_in_chain.stil --plusargs $(SPARE_FAULT_DIR)/scan/spare_in_chain.f \
	    > $(SPARE_FAULT_DIR)/scan/stil_chains.log
	grep "FAIL .*: chain0: spare flop u_lane0/spare_.* on the chain" $(SPARE_FAULT_DIR)/scan/stil_chains.log
	! $(call spare_trace,$(SPARE_LANE_NETLIST),$(SPARE_LANE_CHAINS)) --check $(SPARE_FAULT_DIR)/scan/spare_in_chain.stil \
	    > $(SPARE_FAULT_DIR)/scan/stil_check.log
	grep "FAIL .*spare_in_chain.stil: [0-9]* spare flops, [0-9]* traced" $(SPARE_FAULT_DIR)/scan/stil_check.log

# shift test of the lane netlist with a spare flop in chain 0, at the STIL file's lengths
	python3 handoff/stil_chains.py $(STIL) --plusargs $(SPARE_FAULT_DIR)/scan/chains.f > /dev/null
	$(call scan_files,$(SPARE_FAULT_DIR)/scan/lane_in_chain.v) > $(SPARE_FAULT_DIR)/scan/files.f
	if $(SCAN_SIM) -f $(SPARE_FAULT_DIR)/scan/files.f -f $(SPARE_FAULT_DIR)/scan/chains.f > $(SPARE_FAULT_DIR)/scan/sim.log 2>&1 \
	    && grep -q "SCAN PASS" $(SPARE_FAULT_DIR)/scan/sim.log; then \
	    echo "the scan test passed with a spare flop in chain 0"; exit 1; fi
	grep "^chain  0 .* mismatches [1-9]" $(SPARE_FAULT_DIR)/scan/sim.log
	grep "SCAN FAIL" $(SPARE_FAULT_DIR)/scan/sim.log

# The flat check must fail on this grade's flat reports with spare endpoints and no spare cell, and on
# ones with spare endpoints and an unconstrained endpoint beside them; the read-back comparison on a
# read-back report whose spare count differs from flat timing's.
SPARE_TIMING_DIR = $(SPARE_FAULT_DIR)/timing

.PHONY: check-timing-spare-fault handoff-sta-spare-fault
check-timing-spare-fault:
	rm -rf $(SPARE_TIMING_DIR)
	mkdir -p $(SPARE_TIMING_DIR)/no_cells $(SPARE_TIMING_DIR)/unconstrained
	cp $(FLAT_DIR)/timing_flat_*.rpt $(SPARE_TIMING_DIR)/no_cells
	cp $(FLAT_DIR)/timing_flat_*.rpt $(SPARE_TIMING_DIR)/unconstrained
	sed -i -e 's/^spare [0-9]*.*$$/spare 3 u_lane1\/spare_c00_flop\/D u_lane2\/spare_c00_flop\/D u_lane3\/spare_c00_flop\/D/' \
	    -e 's/^spare_cells [0-9]*$$/spare_cells 0/' $(SPARE_TIMING_DIR)/no_cells/timing_flat_func_slow.rpt
	sed -i -e 's/^unconstrained 0 *$$/unconstrained 1 u_lane2\/fault_case_reg\/D/' \
	    -e 's/^spare 0 *$$/spare 4 u_lane0\/spare_c00_flop\/SCD u_lane1\/spare_c00_flop\/SCD u_lane2\/spare_c00_flop\/SCD u_lane3\/spare_c00_flop\/SCD/' \
	    -e 's/^spare_cells 0$$/spare_cells 256/' $(SPARE_TIMING_DIR)/unconstrained/timing_flat_shift_fast.rpt
	grep -q "^spare 3 " $(SPARE_TIMING_DIR)/no_cells/timing_flat_func_slow.rpt
	grep -q "^spare_cells 0$$" $(SPARE_TIMING_DIR)/no_cells/timing_flat_func_slow.rpt
	grep -q "^unconstrained 1 " $(SPARE_TIMING_DIR)/unconstrained/timing_flat_shift_fast.rpt
	! grep -q -e "^spare 0 *$$" -e "^spare_cells 0$$" $(SPARE_TIMING_DIR)/unconstrained/timing_flat_shift_fast.rpt
	! python3 scripts/check_timing.py bert --stage flat --hold --reports $(SPARE_TIMING_DIR)/no_cells \
	    --corners "$(FLAT_CORNERS)" > $(SPARE_TIMING_DIR)/no_cells.log
	grep "FAIL .*timing_flat_func_slow.rpt: 3 spare endpoints where the netlist has no spare cell" $(SPARE_TIMING_DIR)/no_cells.log
	[ $$(grep -c "^FAIL" $(SPARE_TIMING_DIR)/no_cells.log) = 1 ]
	! python3 scripts/check_timing.py bert --stage flat --hold --reports $(SPARE_TIMING_DIR)/unconstrained \
	    --corners "$(FLAT_CORNERS)" > $(SPARE_TIMING_DIR)/unconstrained.log
	grep "FAIL .*timing_flat_shift_fast.rpt: 1 unconstrained endpoints" $(SPARE_TIMING_DIR)/unconstrained.log
	[ $$(grep -c "^FAIL" $(SPARE_TIMING_DIR)/unconstrained.log) = 1 ]

handoff-sta-spare-fault:
	rm -rf $(SPARE_TIMING_DIR)/read_back
	mkdir -p $(SPARE_TIMING_DIR)/read_back
	cp $(READ_BACK_DIR)/read_back_func_slow.rpt $(READ_BACK_DIR)/read_back_func_slow.log $(SPARE_TIMING_DIR)/read_back
	awk '$$1 == "spare" { $$2 = $$2 + 1 } { print }' $(READ_BACK_DIR)/read_back_func_slow.rpt \
	    > $(SPARE_TIMING_DIR)/read_back/read_back_func_slow.rpt
	! cmp -s $(READ_BACK_DIR)/read_back_func_slow.rpt $(SPARE_TIMING_DIR)/read_back/read_back_func_slow.rpt
	if $(call compare_timing,func,slow,$(SPARE_TIMING_DIR)/read_back) > $(SPARE_TIMING_DIR)/read_back/compare.log; then \
	    echo "the read-back passed with a spare count that differs from flat timing's"; exit 1; fi
	grep "^FAIL func slow: spare [0-9]* against [0-9]* flat" $(SPARE_TIMING_DIR)/read_back/compare.log
	[ $$(grep -c "^FAIL" $(SPARE_TIMING_DIR)/read_back/compare.log) = 1 ]

# KEEP-OUT ON THE TOP METALS
# The routed top of the grade against its floorplan. The flow's last stage removes the
# routing obstructions, so its keep-out is judged by its wires and vias.
KEEPOUT_CHECK_DIR = build/keepout_check$(SUFFIX)
KEEPOUT_PLACED_DEF ?= build/bert$(SUFFIX)/results/ihp-sg13g2/bert/base/3_place.def
KEEPOUT_ROUTED_DEF ?= $(call results,bert)/6_final.def

# make signoff runs both targets in each grade's own checks.
GRADE_CHECKS += check-floorplan-routed check-floorplan-keepout-fault

.PHONY: check-floorplan-routed check-floorplan-keepout-fault
check-floorplan-routed:
	$(grade_env) openroad -python -exit scripts/check_floorplan.py bert --routed --def $(KEEPOUT_ROUTED_DEF)

# The floorplan check must fail on the placed top without its obstructions on TopMetal1 and TopMetal2
# over the keep-out, and on the routed top with a signal wire on each top metal and a
# TopVia2 between them inside the square.
check-floorplan-keepout-fault:
	rm -rf $(KEEPOUT_CHECK_DIR)
	mkdir -p $(KEEPOUT_CHECK_DIR)

# placed top open on the top metals
	sed -f tests/cases/bert_keepout_open.sed $(KEEPOUT_PLACED_DEF) > $(KEEPOUT_CHECK_DIR)/keepout_open.def
	! cmp -s $(KEEPOUT_PLACED_DEF) $(KEEPOUT_CHECK_DIR)/keepout_open.def
	! $(grade_env) openroad -python -exit scripts/check_floorplan.py bert --def $(KEEPOUT_CHECK_DIR)/keepout_open.def \
	    > $(KEEPOUT_CHECK_DIR)/keepout_open.log 2>&1
	grep "^FAIL keep-out blocks TopMetal1 between the straps" $(KEEPOUT_CHECK_DIR)/keepout_open.log
	grep "^FAIL keep-out blocks TopMetal2 between the straps" $(KEEPOUT_CHECK_DIR)/keepout_open.log
	test "$$(grep -c "^FAIL" $(KEEPOUT_CHECK_DIR)/keepout_open.log)" = 2

# routed top with a signal over the keep-out
	sed -f tests/cases/bert_wire_over_keepout.sed $(KEEPOUT_ROUTED_DEF) > $(KEEPOUT_CHECK_DIR)/wire_over_keepout.def
	! cmp -s $(KEEPOUT_ROUTED_DEF) $(KEEPOUT_CHECK_DIR)/wire_over_keepout.def
	! $(grade_env) openroad -python -exit scripts/check_floorplan.py bert --routed --def $(KEEPOUT_CHECK_DIR)/wire_over_keepout.def \
	    > $(KEEPOUT_CHECK_DIR)/wire_over_keepout.log 2>&1
	grep "^FAIL no Metal1 to TopMetal2 shape in the keep-out (phy_rd_data\[100\]: 3)" $(KEEPOUT_CHECK_DIR)/wire_over_keepout.log
	grep "^INFO keep-out shapes by layer: TopMetal1 1, TopMetal2 1, TopVia2 1$$" $(KEEPOUT_CHECK_DIR)/wire_over_keepout.log
	test "$$(grep -c "^FAIL" $(KEEPOUT_CHECK_DIR)/wire_over_keepout.log)" = 1

# RELEASE 1.8 HASHES
# Every product's routed layout (database, DEF, netlist and GDS with its time stamps zeroed) and the
# lane views that the tops read must equal the release 1.8 run's build. The check must fail on a build
# whose derivative netlist has one line more. Release 1.7's hashes stay in runs/release_1.7.sha256 and
# are checked at its own commit.
RELEASE_1_8 = runs/release_1.8.sha256
RELEASE_1_8_FAULT_FILE = bert_x16/results/ihp-sg13g2/bert_x16/base/6_final.v
RELEASE_1_8_COUNT = $(words $(shell sed -n 's/^[0-9a-f]\{64\} //p' $(RELEASE_1_8)))
.PHONY: release-1.8-check release-1.8-fault
release-1.8-check:
	python3 scripts/check_hashes.py $(RELEASE_1_8) build | tee build/release_1.8_check.log

release-1.8-fault:
	rm -rf build/release_1.8_fault
	for file in $$(sed -n 's/^[0-9a-f]\{64\} //p' $(RELEASE_1_8)); do \
	    mkdir -p build/release_1.8_fault/$$(dirname $$file); ln -s $(CURDIR)/build/$$file build/release_1.8_fault/$$file; done
	rm build/release_1.8_fault/$(RELEASE_1_8_FAULT_FILE)
	{ cat build/$(RELEASE_1_8_FAULT_FILE); echo "/* edited */"; } > build/release_1.8_fault/$(RELEASE_1_8_FAULT_FILE)
	! python3 scripts/check_hashes.py $(RELEASE_1_8) build/release_1.8_fault > build/release_1.8_fault/check.log
	grep "FAIL     $(RELEASE_1_8_FAULT_FILE) differs from release 1.8" build/release_1.8_fault/check.log
	grep "FAIL 1 of $(RELEASE_1_8_COUNT) files differ from release 1.8" build/release_1.8_fault/check.log
