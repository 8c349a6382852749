# ELECTROMIGRATION OF THE SUPPLY GRIDS
# DC current density on VDD and VSS of both levels of both grades and of the derivative's top, at each
# grid's highest power with the fast corner's Liberty (1.32 V), against the DCCURRENTDENSITY limits of
# the kit's technology LEF. Each level's power comes from a power run of its own configuration in em/,
# apart from the sign-off's configurations, so no recorded figure moves. A top is fed over its TopMetal2
# pins; each lane is fed at the vias that the top's grid drops onto it, once for every lane's landings.
EM_BUILD = build/em
EM_GRIDS = lane bert lane_1066 bert_1066 bert_x16
EM_NETS = VDD VSS
EM_LANES = u_lane0 u_lane1 u_lane2 u_lane3
EM_JOBS ?= 4
EM_TIMEOUT ?= 900

# Limits from the kit's technology LEF; the layouts are read with the flow's, which they were made with.
EM_KIT_LEF = $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_tech.lef
EM_FAST_LIB = $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
EM_LEFS = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
    $(foreach macro,$(sort $(MACROS_lane) $(MACROS_bert)),$(KIT_REF)/sg13g2_sram/lef/$(macro).lef)

EM_DEF_lane = build/lane/results/ihp-sg13g2/lane/base/6_final.def
EM_DEF_bert = build/bert/results/ihp-sg13g2/bert/base/6_final.def
EM_DEF_lane_1066 = build/lane_1066/results/ihp-sg13g2/lane/base/6_final.def
EM_DEF_bert_1066 = build/bert_1066/results/ihp-sg13g2/bert/base/6_final.def
EM_DEF_bert_x16 = build/bert_x16/results/ihp-sg13g2/bert_x16/base/6_final.def
EM_VIEW_bert = build/lane/views/lane.lef
EM_VIEW_bert_1066 = build/lane_1066/views/lane.lef
EM_VIEW_bert_x16 = build/lane_1066/views/lane.lef
EM_TOP_lane = bert
EM_TOP_lane_1066 = bert_1066
EM_LANE_bert = lane
EM_LANE_bert_1066 = lane_1066
EM_LANE_bert_x16 = lane_1066
EM_CONFIGS_lane = em/sweep_8ns.toml
EM_CONFIGS_bert = em/sweep_8ns.toml
em_runs = $(if $(EM_TOP_$(1)),$(EM_LANES),pins)
em_currents = $(foreach run,$(call em_runs,$(1)),$(foreach net,$(EM_NETS),$(EM_BUILD)/$(1)/$(run)/$(net).current.csv))
em_watts = python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["figures"]["power_mw"] / 1e3)' $(1)
em_power_of = $(or $(EM_POWER_$(1)),$(1))
em_feeds_of = $(or $(EM_FEEDS_$(1)),$(1))

.PHONY: em-check em-grids em-fault em-workloads

# POWER RUNS
# The fast corner must be the one the run measured, with the kit's cell Liberty. A run follows the
# layout that its grid names.
define em_power
$(EM_BUILD)/power/$(1)/report.json: $(EM_DEF_$(1)) em/$(1).toml em/corners.toml $(EM_CONFIGS_$(1)) $(EM_BUILD)/power/$(1).source
	mkdir -p $(EM_BUILD)/power
	$(SIGNOFF) em/$(1).toml $(EM_VARS_$(1)) --only power -j 1 --out $(EM_BUILD)/power/$(1) \
	    > $(EM_BUILD)/power/$(1).log 2>&1 || { tail -20 $(EM_BUILD)/power/$(1).log; rm -f $$@; exit 1; }
	grep -q "corner fast_1p32V_m40C" $$@ || { echo "the power run $(1) is not at the fast corner"; rm -f $$@; exit 1; }
	grep -q "$(EM_FAST_LIB)" $(EM_BUILD)/power/$(1)/power/power.tcl \
	    || { echo "the power run $(1) read another cell Liberty"; rm -f $$@; exit 1; }
endef
$(foreach grid,$(EM_GRIDS),$(eval $(call em_power,$(grid))))

$(EM_BUILD)/power/%.source: em-force
	mkdir -p $(@D)
	echo "$(EM_DEF_$*) $(EM_VARS_$*)" | cmp -s - $@ || echo "$(EM_DEF_$*) $(EM_VARS_$*)" > $@

.PHONY: em-force
em-force:

# LANE FEEDS
# The top's vias onto each lane, in the lane's coordinates.
define em_feed
$(foreach lane,$(EM_LANES),$(EM_BUILD)/feed/$(1)/$(lane).feed) &: $(EM_DEF_$(EM_TOP_$(1))) $(EM_BUILD)/power/$(EM_TOP_$(1)).source em/feed.tcl
	rm -rf $(EM_BUILD)/feed/$(1)
	mkdir -p $(EM_BUILD)/feed/$(1)
	EM_LEFS="$(EM_LEFS) $(EM_VIEW_$(EM_TOP_$(1)))" EM_DEF=$(EM_DEF_$(EM_TOP_$(1))) EM_BLOCK=lane EM_CUT=TopVia2 \
	    EM_OUT=$(EM_BUILD)/feed/$(1) timeout $(EM_TIMEOUT) openroad -exit em/feed.tcl > $(EM_BUILD)/feed/$(1)/feed.log 2>&1 \
	    || { tail -5 $(EM_BUILD)/feed/$(1)/feed.log; rm -f $(EM_BUILD)/feed/$(1)/*.feed; exit 1; }
	grep -q "^EM FINISHED" $(EM_BUILD)/feed/$(1)/feed.log || { rm -f $(EM_BUILD)/feed/$(1)/*.feed; exit 1; }
endef
$(foreach grid,lane lane_1066,$(eval $(call em_feed,$(grid))))

# GRID ANALYSIS
# One solver session a net and a feed. A top's lanes draw their own runs' power at their pins.
define em_session
$(EM_BUILD)/$(1)/$(2)/$(3).current.csv: $(EM_DEF_$(1)) $(EM_BUILD)/power/$(call em_power_of,$(1))/report.json \
    $(if $(EM_TOP_$(1)),$(EM_BUILD)/feed/$(call em_feeds_of,$(1))/$(2).feed) \
    $(if $(EM_LANE_$(1)),$(EM_BUILD)/power/$(EM_LANE_$(1))/report.json) em/grid.tcl
	rm -f $$@
	mkdir -p $$(@D)
	volts=$$$$(sed -n 's/^ *nom_voltage *: *\([0-9.]*\) *;.*/\1/p' $(EM_FAST_LIB)); \
	test -n "$$$$volts" || { echo "no nom_voltage in $(EM_FAST_LIB)"; exit 1; }; \
	blocks="$(if $(EM_LANE_$(1)),lane $$$$($(call em_watts,$(EM_BUILD)/power/$(EM_LANE_$(1))/report.json)))"; \
	EM_LEFS="$(EM_LEFS) $(EM_VIEW_$(1))" EM_DEF=$(EM_DEF_$(1)) EM_NET=$(3) \
	    EM_POWER=$(EM_BUILD)/power/$(call em_power_of,$(1))/power/instances.tsv EM_BLOCKS="$$$$blocks" EM_VOLTS=$$$$volts \
	    EM_FEED=$(if $(EM_TOP_$(1)),$(EM_BUILD)/feed/$(call em_feeds_of,$(1))/$(2).feed) EM_OUT=$$(@D) \
	    timeout $(EM_TIMEOUT) openroad -exit em/grid.tcl > $$(@D)/$(3).log 2>&1 || { tail -5 $$(@D)/$(3).log; rm -f $$@; exit 1; }
	grep -q "^EM FINISHED" $$(@D)/$(3).log || { rm -f $$@; exit 1; }
endef
$(foreach grid,$(EM_GRIDS),$(foreach run,$(call em_runs,$(grid)),$(foreach net,$(EM_NETS),$(eval $(call em_session,$(grid),$(run),$(net))))))

em-grids: $(foreach grid,$(EM_GRIDS),$(call em_currents,$(grid)))

# CHECK
# All five grids, one verdict: each layer's worst ratio of current to limit, and where.
em_check = python3 em/check.py --lef $(EM_KIT_LEF) $(foreach grid,$(EM_GRIDS),--grid $(grid) \
    $(foreach run,$(call em_runs,$(grid)),$(EM_BUILD)/$(grid)/$(run))) --feed-layer bert=TopMetal2 --feed-layer bert_1066=TopMetal2 \
    --feed-layer bert_x16=TopMetal2

em-check:
	start=$$(date +%s); \
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) -j $(EM_JOBS) em-grids; \
	$(em_check) --report $(EM_BUILD)/em.rpt; \
	echo "em-check took $$(( $$(date +%s) - start )) s"

# FAULT CASES
# The grade's lane with one TopMetal1 strap narrowed (tests/cases/em_narrow_strap.txt), fed at lane 0's
# landings, must fail on TopMetal1 alone. A run folder without files, a current file with a cut line
# and a LEF without limits must fail as unreadable.
EM_FAULT = $(EM_BUILD)/fault
EM_FAULT_CASE = tests/cases/em_narrow_strap.txt
EM_FAULT_NET = $(firstword $(shell grep -v '^\#' $(EM_FAULT_CASE)))
EM_DEF_narrowed = $(EM_FAULT)/lane_1066.def
EM_TOP_narrowed = bert_1066
EM_POWER_narrowed = lane_1066
EM_FEEDS_narrowed = lane_1066
$(eval $(call em_session,narrowed,u_lane0,$(EM_FAULT_NET)))

$(EM_DEF_narrowed): $(EM_DEF_lane_1066) $(EM_FAULT_CASE) em/narrow.py
	mkdir -p $(@D)
	python3 em/narrow.py $(EM_DEF_lane_1066) $(EM_FAULT_CASE) $@
	! cmp -s $(EM_DEF_lane_1066) $@

em-fault:
	rm -rf $(EM_FAULT)
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) $(EM_BUILD)/narrowed/u_lane0/$(EM_FAULT_NET).current.csv
	! python3 em/check.py --lef $(EM_KIT_LEF) --grid narrowed $(EM_BUILD)/narrowed/u_lane0 --nets $(EM_FAULT_NET) \
	    --report $(EM_FAULT)/narrowed.rpt > /dev/null
	grep "^FAIL narrowed TopMetal1: ratio" $(EM_FAULT)/narrowed.rpt
	[ $$(grep -c "^FAIL" $(EM_FAULT)/narrowed.rpt) = 1 ]
	! python3 em/check.py --lef $(EM_KIT_LEF) --grid missing $(EM_FAULT)/none --report $(EM_FAULT)/missing.rpt > /dev/null
	grep "^FAIL no shape table $(EM_FAULT)/none/VDD.shapes.tsv" $(EM_FAULT)/missing.rpt
	! python3 em/check.py --lef $(EM_KIT_LEF) --grid cut tests/cases/em_cut_line --nets VDD --report $(EM_FAULT)/cut.rpt > /dev/null
	grep "^FAIL tests/cases/em_cut_line/VDD.current.csv:4: cannot read" $(EM_FAULT)/cut.rpt
	! python3 em/check.py --lef $(EM_FAULT_CASE) --grid cut tests/cases/em_cut_line --nets VDD --report $(EM_FAULT)/limits.rpt > /dev/null
	grep "^FAIL $(EM_FAULT_CASE) gives no DCCURRENTDENSITY AVERAGE" $(EM_FAULT)/limits.rpt

# WORKLOADS OF THE 1,000 MT/S GRADE
# Its configurations choose no power scenario, so the lane's compare and mbist runs at the fast corner
# stand beside em-check's sweep, and both levels' sweep at the typical corner against release 1.2's
# figures scaled to 8 ns.
EM_WORKLOADS = $(EM_BUILD)/workloads
em_workload = ( $(SIGNOFF) em/$(1).toml $(2) --only power -j 1 --out $(EM_WORKLOADS)/$(3) > $(EM_WORKLOADS)/$(3).log 2>&1; \
    echo $$? > $(EM_WORKLOADS)/$(3).rc )

em-workloads: $(EM_BUILD)/power/lane/report.json
	rm -rf $(EM_WORKLOADS)
	mkdir -p $(EM_WORKLOADS)
	$(call em_workload,lane,-D scenario=compare,lane_compare) & \
	$(call em_workload,lane,-D scenario=mbist,lane_mbist) & \
	$(call em_workload,lane,-D corner=typ_1p20V_25C,lane_sweep_typical) & \
	$(call em_workload,bert,-D corner=typ_1p20V_25C,bert_sweep_typical) & \
	wait
	for run in lane_compare lane_mbist lane_sweep_typical bert_sweep_typical; do \
	    [ "$$(cat $(EM_WORKLOADS)/$$run.rc)" = 0 ] || { tail -5 $(EM_WORKLOADS)/$$run.log; exit 1; }; \
	done
	for run in $(EM_WORKLOADS)/lane_compare $(EM_WORKLOADS)/lane_mbist $(EM_BUILD)/power/lane $(EM_WORKLOADS)/lane_sweep_typical \
	    $(EM_WORKLOADS)/bert_sweep_typical; do \
	    echo "$$run $$(grep -o '[0-9.]* mW on the run [^"]*' $$run/report.json)"; \
	done | tee $(EM_WORKLOADS)/workloads.txt
