# SCAN DESCRIPTION
# The chains are traced through both routed netlists from each scan_in pin and must agree with the
# flow's chain files. The STIL file is then read back and checked against the trace.
STIL = build/handoff/scan/bert.stil
STIL_SOURCES = handoff/scan_stil.py handoff/stil_chains.py handoff/netlist.py handoff/liberty.py
STIL_INPUTS = $(call results,lane)/6_final.v $(call results,bert)/6_final.v \
    $(call results,lane)/scan_chains.txt $(call results,bert)/scan_chains.txt
STDCELL_TYP_LIB = $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
scan_stil = python3 handoff/scan_stil.py --liberty $(STDCELL_TYP_LIB) \
    --lane-netlist $(1) --top-netlist $(call results,bert)/6_final.v \
    --lane-chains $(call results,lane)/scan_chains.txt --top-chains $(call results,bert)/scan_chains.txt

.PHONY: handoff-scan
handoff-scan: $(STIL)

$(STIL): $(STIL_SOURCES) $(STIL_INPUTS)
	mkdir -p $(@D) build/handoff/reports
	$(call scan_stil,$(call results,lane)/6_final.v) --output $@ --check $@ | tee build/handoff/reports/scan_stil.log \
	    || { rm -f $@; exit 1; }
