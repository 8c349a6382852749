# HANDOFF CONSTRAINTS
HANDOFF = build/handoff
HANDOFF_MODES = func mbist shift
HANDOFF_CORNERS = slow fast
SDC_HELPER = /opt/signoff/sdc.tcl

# One file serves both corners while its reference pins lie this close to the mean arrival at each,
# and closer where paths fail (write_sdc.tcl). The read-back holds slacks to their own tolerance.
REFERENCE_TOLERANCE_PS ?= 5
READ_BACK_TOLERANCE_PS ?= 10

# The references are resolved on the same data as flat timing.
flat_design_inputs = TOP_NETLIST=build/signoff/bert/layout/final.v LANE_NETLIST=build/signoff/lane/layout/final.v \
    TOP_SPEF=build/signoff/bert/parasitics/@EXTRACTION@.spef LANE_SPEF=build/signoff/lane/parasitics/@EXTRACTION@.spef

# $(call write_sdc,MODE,CORNERS,OUTPUT,LOG)
write_sdc = MODE=$(1) CORNERS="$(2)" SDC=constraints/bert/$(1).sdc OUTPUT=$(3) HELPER=$(SDC_HELPER) \
    FIGURES=$(HANDOFF)/reports/sdc_references.tmp COMMIT=$$(git describe --always --dirty) \
    TOLERANCE_PS=$(REFERENCE_TOLERANCE_PS) READ_BACK_TOLERANCE_PS=$(READ_BACK_TOLERANCE_PS) \
    $(flat_design_inputs) $(OPENROAD_EXE) -exit handoff/write_sdc.tcl > $(4) 2>&1

.PHONY: handoff-sdc
handoff-sdc: $(HANDOFF)/reports/sdc_references.rpt

# Exit status 3 means that no pin holds the mean at both corners, and each corner gets a file of its own.
$(HANDOFF)/reports/sdc_references.rpt: $(wildcard constraints/bert/*.sdc) $(SDC_HELPER) handoff/write_sdc.tcl \
        handoff/flat_design.tcl $(wildcard build/signoff/*/layout/final.v build/signoff/*/parasitics/*.spef)
	mkdir -p $(HANDOFF)/sdc $(HANDOFF)/reports
	rm -f $(HANDOFF)/sdc/bert_*.sdc $(HANDOFF)/reports/sdc_*.log $@ $(HANDOFF)/reports/sdc_references.tmp
	for mode in $(HANDOFF_MODES); do \
	    status=0; \
	    $(call write_sdc,$$mode,$(HANDOFF_CORNERS),$(HANDOFF)/sdc/bert_$$mode.sdc,$(HANDOFF)/reports/sdc_$$mode.log) \
	        || status=$$?; \
	    if [ $$status = 3 ]; then \
	        rm -f $(HANDOFF)/sdc/bert_$$mode.sdc; \
	        for corner in $(HANDOFF_CORNERS); do \
	            $(call write_sdc,$$mode,$$corner,$(HANDOFF)/sdc/bert_$${mode}_$$corner.sdc,$(HANDOFF)/reports/sdc_$${mode}_$$corner.log) \
	                || { tail -20 $(HANDOFF)/reports/sdc_$${mode}_$$corner.log; exit 1; }; \
	        done; \
	    elif [ $$status != 0 ]; then \
	        tail -20 $(HANDOFF)/reports/sdc_$$mode.log; exit 1; \
	    fi; \
	done
	mv $(HANDOFF)/reports/sdc_references.tmp $@
	ls $(HANDOFF)/sdc
	cat $@
