# SCAN DESCRIPTION
# The chains are traced through both routed netlists from each scan_in pin and must agree with the
# flow's chain files. The STIL file is then read back and checked against the trace. It is named
# after the top's module (bert.stil, bert_x16.stil).
include handoff/grade.mk
STIL = $(HANDOFF)/scan/$(TOP).stil
STIL_SOURCES = handoff/scan_stil.py handoff/stil_chains.py handoff/netlist.py handoff/liberty.py
STIL_INPUTS = $(call results,lane)/6_final.v $(call results,bert)/6_final.v \
    $(call results,lane)/scan_chains.txt $(call results,bert)/scan_chains.txt
STDCELL_TYP_LIB = $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
scan_stil = $(strip python3 handoff/scan_stil.py $(TOP_OPTIONS)) --liberty $(STDCELL_TYP_LIB) \
    --lane-netlist $(1) --top-netlist $(call results,bert)/6_final.v \
    --lane-chains $(call results,lane)/scan_chains.txt --top-chains $(call results,bert)/scan_chains.txt

.PHONY: handoff-scan handoff-scan-fault
handoff-scan: $(STIL)

$(STIL): $(STIL_SOURCES) $(STIL_INPUTS)
	mkdir -p $(@D) $(HANDOFF)/reports
	$(call scan_stil,$(call results,lane)/6_final.v) --output $@ --check $@ | tee $(HANDOFF)/reports/scan_stil.log \
	    || { rm -f $@; exit 1; }

# The trace must disagree with the chain files on a lane netlist with two scan inputs exchanged, and
# fail one with a plain flop and a scan flop on no chain added and one with a scan-out gate replaced
# by a buffer. The check must reject a STIL file with a cell dropped, a cell moved and two scan
# outputs exchanged, and the shift test the two of them that change what a chain's pins see. The
# derivative's cases move a cell of its own second top chain, chain 9.
STIL_FAULTS = cell_dropped cell_moved outputs_exchanged
STIL_CASES = $(if $(filter x16,$(GRADE)),tests/cases/x16,tests/cases)
STIL_FAULT_DIR = build/handoff_fault$(SUFFIX)
STIL_SIM_FAULTS = cell_dropped outputs_exchanged

# The folder is the read-back faults' too (sdc.mk), whose cases are folders: only files are removed.
handoff-scan-fault: handoff-scan
	mkdir -p $(STIL_FAULT_DIR)
	find $(STIL_FAULT_DIR) -maxdepth 1 -type f -delete
	python3 scripts/scan_swap.py $(call results,lane)/scan_chains.txt $(call results,lane)/6_final.v \
	    tests/cases/scan_swap_same_position.txt $(STIL_FAULT_DIR)/lane_swapped.v
	if $(call scan_stil,$(STIL_FAULT_DIR)/lane_swapped.v) > $(STIL_FAULT_DIR)/swapped_trace.log; then \
	    echo "the trace agreed with the chain files on a lane netlist with two scan inputs exchanged"; exit 1; fi
	grep "FAIL chain 0: cell 800" $(STIL_FAULT_DIR)/swapped_trace.log
	sed '/^endmodule/e cat tests/cases/lane_extra_flops.v' $(call results,lane)/6_final.v > $(STIL_FAULT_DIR)/lane_extra.v
	if $(call scan_stil,$(STIL_FAULT_DIR)/lane_extra.v) > $(STIL_FAULT_DIR)/extra_trace.log; then \
	    echo "the trace passed a lane netlist with a plain flop and a scan flop on no chain"; exit 1; fi
	grep "FAIL lane: extra_scan_flop is on no chain" $(STIL_FAULT_DIR)/extra_trace.log
	grep "FAIL lane: extra_plain_flop .* is not a scan flop" $(STIL_FAULT_DIR)/extra_trace.log
	sed -f tests/cases/lane_ungated_scan_out.sed $(call results,lane)/6_final.v > $(STIL_FAULT_DIR)/lane_ungated.v
	if $(call scan_stil,$(STIL_FAULT_DIR)/lane_ungated.v) > $(STIL_FAULT_DIR)/ungated_trace.log; then \
	    echo "the trace passed a lane netlist with an ungated scan output"; exit 1; fi
	grep "FAIL chain 4: 0 scan-out gates" $(STIL_FAULT_DIR)/ungated_trace.log
	$(call scan_files,$(call results,lane)/6_final.v) > $(STIL_FAULT_DIR)/files.f
	for case in $(STIL_FAULTS); do \
	    python3 scripts/stil_fault.py $(STIL) $(STIL_CASES)/stil_$$case.txt $(STIL_FAULT_DIR)/$$case.stil; \
	    if $(call scan_stil,$(call results,lane)/6_final.v) --check $(STIL_FAULT_DIR)/$$case.stil > $(STIL_FAULT_DIR)/$${case}_check.log; then \
	        echo "the STIL check passed on $$case"; exit 1; fi; \
	    grep "FAIL $(STIL_FAULT_DIR)/$$case.stil" $(STIL_FAULT_DIR)/$${case}_check.log; \
	done
	for case in $(STIL_SIM_FAULTS); do \
	    $(STIL_CHAINS) $(STIL_FAULT_DIR)/$$case.stil --plusargs $(STIL_FAULT_DIR)/$$case.f; \
	    if $(SCAN_SIM) -f $(STIL_FAULT_DIR)/files.f -f $(STIL_FAULT_DIR)/$$case.f > $(STIL_FAULT_DIR)/$${case}_sim.log 2>&1 \
	        && grep -q "SCAN PASS" $(STIL_FAULT_DIR)/$${case}_sim.log; then \
	        echo "the scan test passed on $$case"; exit 1; fi; \
	    grep "SCAN FAIL" $(STIL_FAULT_DIR)/$${case}_sim.log; \
	done
