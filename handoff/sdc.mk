# HANDOFF CONSTRAINTS
HANDOFF_MODES = func mbist shift
TIMING_CORNERS = slow fast
ARRIVAL_PROCS = /opt/signoff/sdc.tcl

# One file serves both corners while its reference pins lie this close to the mean arrival at each,
# and closer where paths fail (write_sdc.tcl). The read-back holds slacks to their own tolerance.
REFERENCE_TOLERANCE_PS ?= 5
READ_BACK_TOLERANCE_PS ?= 10

# The references are resolved on the same data as flat timing (the grade's sign-off runs), the read-back
# runs on the handoff views.
flat_design_inputs = TOP_NETLIST=$(call signoff_run,bert)/layout/final.v LANE_NETLIST=$(call signoff_run,lane)/layout/final.v \
    TOP_SPEF=$(call signoff_run,bert)/parasitics/@EXTRACTION@.spef LANE_SPEF=$(call signoff_run,lane)/parasitics/@EXTRACTION@.spef
handoff_inputs = TOP_NETLIST=$(HANDOFF)/netlist/$(TOP).v LANE_NETLIST=$(HANDOFF)/netlist/lane.v \
    TOP_SPEF=$(HANDOFF)/spef/$(TOP)_@CORNER@.spef LANE_SPEF=$(HANDOFF)/spef/lane_@CORNER@.spef

# The derivative's top module and lane count reach the timing sessions as TOP_MODULE and LANE_COUNT,
# whose defaults are the 32-bit block's.
handoff_env = $(strip $(grade_env) $(if $(filter x16,$(GRADE)),TOP_MODULE=$(TOP) LANE_COUNT=$(LANES)))

# $(call write_sdc,MODE,CORNERS,OUTPUT,LOG)
# The constraints take the grade's core period from SPEED_GRADE (grade_env), in the writer as in the read-back.
write_sdc = $(handoff_env) MODE=$(1) CORNERS="$(2)" SDC=constraints/bert/$(1).sdc OUTPUT=$(3) ARRIVAL_PROCS=$(ARRIVAL_PROCS) \
    FIGURES=$(HANDOFF)/reports/sdc_references.tmp COMMIT=$$(git describe --always --dirty) \
    TOLERANCE_PS=$(REFERENCE_TOLERANCE_PS) READ_BACK_TOLERANCE_PS=$(READ_BACK_TOLERANCE_PS) \
    $(flat_design_inputs) $(OPENROAD_EXE) -exit handoff/write_sdc.tcl > $(4) 2>&1

.PHONY: handoff-sdc
handoff-sdc: $(HANDOFF)/reports/sdc_references.rpt

# One file a mode and corner, each with the reference pin that at_mean_arrival picks at that corner alone,
# as flat timing does. A pin shared by both corners, even within 0.4 ps of the mean at each, moved a
# setup slack by 17 ps at the fast corner, since the pessimism removed on the common clock path
# depends on the pin.
$(HANDOFF)/reports/sdc_references.rpt: $(wildcard constraints/bert/*.sdc) $(ARRIVAL_PROCS) handoff/write_sdc.tcl handoff/sdc.mk \
        handoff/flat_design.tcl $(wildcard $(foreach level,lane bert,$(call signoff_run,$(level))/layout/final.v \
        $(call signoff_run,$(level))/parasitics/*.spef))
	mkdir -p $(HANDOFF)/sdc $(HANDOFF)/reports
	rm -f $(HANDOFF)/sdc/$(TOP)_*.sdc $(HANDOFF)/reports/sdc_*.log $@ $(HANDOFF)/reports/sdc_references.tmp
	for mode in $(HANDOFF_MODES); do \
	    for corner in $(TIMING_CORNERS); do \
	        $(call write_sdc,$$mode,$$corner,$(HANDOFF)/sdc/$(TOP)_$${mode}_$$corner.sdc,$(HANDOFF)/reports/sdc_$${mode}_$$corner.log) \
	            || { tail -20 $(HANDOFF)/reports/sdc_$${mode}_$$corner.log; exit 1; }; \
	    done; \
	done
	mv $(HANDOFF)/reports/sdc_references.tmp $@
	ls $(HANDOFF)/sdc
	cat $@

# READ-BACK
# Every mode and corner is timed under the stand-alone SDC and compared with the grade's last flat-timing
# run (FLAT_DIR: build/flat, or build/flat_1066 with GRADE=1066).
READ_BACK_DIR = $(HANDOFF)/reports/read_back
READ_BACK_FAULT_DIR = build/handoff_fault$(SUFFIX)

# $(call read_back,MODE,CORNER,SDC,FOLDER)
read_back = status=0; \
    $(handoff_env) MODE=$(1) CORNERS=$(2) SDC=$(3) REPORT=$(4)/read_back_$(1)_$(2).rpt $(handoff_inputs) \
    $(OPENROAD_EXE) -exit handoff/read_back.tcl > $(4)/read_back_$(1)_$(2).log 2>&1 || status=$$?; \
    echo "exit status $$status" >> $(4)/read_back_$(1)_$(2).log

# $(call compare_timing,MODES,CORNERS,FOLDER)
compare_timing = python3 handoff/compare_timing.py --flat $(FLAT_DIR) --read-back $(3) --modes $(1) --corners $(2) \
    --tolerance-ps $(READ_BACK_TOLERANCE_PS) --expected-warnings $(STA_EXPECTED_WARNINGS) --output $(3)/compare.rpt

handoff-sta handoff-sta-fault: handoff-netlist handoff-spef

.PHONY: handoff-sta handoff-sta-fault
handoff-sta: handoff-sdc
	rm -rf $(READ_BACK_DIR)
	mkdir -p $(READ_BACK_DIR)
	for mode in $(HANDOFF_MODES); do \
	    for corner in $(TIMING_CORNERS); do \
	        sdc=$(HANDOFF)/sdc/$(TOP)_$${mode}_$$corner.sdc; \
	        [ -f $$sdc ] || sdc=$(HANDOFF)/sdc/$(TOP)_$$mode.sdc; \
	        $(call read_back,$${mode},$${corner},$$sdc,$(READ_BACK_DIR)); \
	    done; \
	done
	$(call compare_timing,$(HANDOFF_MODES),$(TIMING_CORNERS),$(READ_BACK_DIR))

# The read-back must reject a copy of the functional SDC with each fault of tests/cases, for the reason
# that the case names on its line "# expect:".
# The grade's gates add a case whose BIST select, held in the functional mode, stops their clocks.
HANDOFF_FAULTS = drop_clock unmatched_port ideal_clocks $(if $(SUFFIX),held_clocks)

# The scan description's faults (scan.mk) share the folder, with files of their own at its top: each
# target clears only what it writes, so that neither removes the other's results.
handoff-sta-fault: handoff-sdc
	rm -rf $(addprefix $(READ_BACK_FAULT_DIR)/,$(HANDOFF_FAULTS))
	sdc=$(HANDOFF)/sdc/$(TOP)_func_slow.sdc; \
	[ -f $$sdc ] || sdc=$(HANDOFF)/sdc/$(TOP)_func.sdc; \
	for case in $(HANDOFF_FAULTS); do \
	    folder=$(READ_BACK_FAULT_DIR)/$$case; \
	    mkdir -p $$folder; \
	    sed -f tests/cases/sdc_$$case.sed $$sdc > $$folder/$(TOP)_func.sdc; \
	    if cmp -s $$sdc $$folder/$(TOP)_func.sdc; then echo "the fault $$case changes nothing"; exit 1; fi; \
	    $(call read_back,func,slow,$$folder/$(TOP)_func.sdc,$$folder); \
	    if $(call compare_timing,func,slow,$$folder) > $$folder/compare.log; then \
	        echo "the read-back passed with the fault $$case"; exit 1; fi; \
	    grep "^FAIL" $$folder/compare.log; \
	    reason=$$(sed -n 's/^# expect: //p' tests/cases/sdc_$$case.sed); \
	    [ -n "$$reason" ] && grep -qF "$$reason" $$folder/compare.log \
	        || { echo "the read-back failed with the fault $$case, but not for its reason"; exit 1; }; \
	done
