# RELEASE 1.1 ECO
# The frozen RTL and flow build release 1.0's routed top (the base variant). The ECO's RTL is that
# RTL with eco/address_hold.patch, in a copy under build/eco; its netlist is compared with 1.0's,
# and the difference goes into the routed top by eco/eco.tcl, as the eco variant.
ECO_BUILD = build/eco
ECO_RESULTS = build/bert/results/ihp-sg13g2/bert/eco
BASE_RESULTS = build/bert/results/ihp-sg13g2/bert/base
ECO_PATCHES = eco/address_hold.patch
ECO_STEPS = netlist place repair route fill
eco_flow = $(call flow_make,bert) FLOW_VARIANT=eco ECO_DIR=$(CURDIR)/$(ECO_BUILD)

.PHONY: eco-rtl eco-synth eco eco-start eco-layout eco-timing eco-fault

# RTL
eco-rtl: $(ECO_BUILD)/rtl/.patched

$(ECO_BUILD)/rtl/.patched: $(wildcard rtl/*/*.v) $(ECO_PATCHES)
	rm -rf $(ECO_BUILD)/rtl
	mkdir -p $(ECO_BUILD)
	cp -r rtl $(ECO_BUILD)/rtl
	for patch in $(ECO_PATCHES); do patch -p1 --fuzz=0 -d $(ECO_BUILD) < $$patch || exit 1; done
	touch $@

# SYNTHESIS
# The same script as 1.0's, on the patched copy, after the lane's routed views.
eco-synth: $(ECO_BUILD)/synth/synth.v

$(ECO_BUILD)/synth/synth.v: $(ECO_BUILD)/rtl/.patched $(SYNTH_SOURCES) $(wildcard build/lane/views/lane_slow.lib)
	mkdir -p $(@D)
	python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' designs/bert_eco.json > $(@D)/files.txt
	$(SYNTH) bert $(@D) $(@D)/files.txt > $(@D)/synth.log 2>&1

# START
# The base build must be 1.0's: both levels' layouts and the lane's views equal the release run's.
eco-start:
	mkdir -p $(ECO_BUILD)
	python3 eco/check_start.py eco/release_1.0.sha256 build | tee $(ECO_BUILD)/start.log

# LAYOUT
eco-layout: eco-start $(ECO_BUILD)/synth/synth.v
	rm -rf $(ECO_RESULTS)
	mkdir -p $(ECO_RESULTS)
	cp $(BASE_RESULTS)/6_final.odb $(ECO_RESULTS)/eco_0_start.odb
	cp $(BASE_RESULTS)/6_final.sdc $(ECO_RESULTS)/eco_0_start.sdc
	cp $(BASE_RESULTS)/scan_chains.txt $(ECO_RESULTS)/scan_chains.txt
	python3 eco/derive.py build/bert/synth/synth.v $(ECO_BUILD)/synth/synth.v $(call slow_libs,bert) \
	    --layout $(BASE_RESULTS)/6_final.v --patch $(ECO_BUILD)/patch.json \
	    --tcl $(ECO_BUILD)/patch.tcl --report $(ECO_BUILD)/derive.rpt > /dev/null
	for step in $(ECO_STEPS); do $(eco_flow) eco_step ECO_STEP=$$step || exit 1; done
	$(eco_flow) do-6_report do-gds > $(ECO_BUILD)/finish.log 2>&1 || { tail -20 $(ECO_BUILD)/finish.log; exit 1; }
	$(eco_flow) images IMAGE_STAGES=6_final
	python3 eco/check_frozen.py signoff/bert.toml $(ECO_BUILD)/removed_cells.txt
	python3 eco/check_start.py eco/release_1.0.sha256 build | tee $(ECO_BUILD)/lanes_after.log
	$(MAKE) equiv-layout-bert LAST_STAGE=6_final

# Routed timing of the ECO layout in every mode, as for the base.
eco-timing:
	$(eco_flow) mode_timing TIMING_STAGE=6_final
	python3 scripts/check_timing.py bert --stage 6_final --hold --reports build/bert/reports/ihp-sg13g2/bert/eco

eco: eco-layout eco-timing

# The start check must fail on a build whose lane view at the slow corner has one line more.
eco-fault:
	rm -rf build/eco_fault
	for file in $$(sed -n 's/^[0-9a-f]\{64\} //p' eco/release_1.0.sha256); do \
	    mkdir -p build/eco_fault/$$(dirname $$file); ln -s $(CURDIR)/build/$$file build/eco_fault/$$file; done
	rm build/eco_fault/lane/views/lane_slow.lib
	{ cat build/lane/views/lane_slow.lib; echo "/* edited */"; } > build/eco_fault/lane/views/lane_slow.lib
	! python3 eco/check_start.py eco/release_1.0.sha256 build/eco_fault > build/eco_fault/start.log
	grep "FAIL     lane/views/lane_slow.lib differs" build/eco_fault/start.log
	grep "FAIL 1 of 13 files differ" build/eco_fault/start.log
