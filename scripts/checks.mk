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
	$(grade_env) openroad -python -exit scripts/spare_fault.py lane tests/cases/floorplan_spare_in_chain.txt \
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
