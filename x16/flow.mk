# LAYOUT OF THE 16-BIT DERIVATIVE
# bert_x16 is laid out against the grade's routed lane, as its build left it: the lane's views and
# GDS are read, never made here, and a missing one stops the run.
X16_REPORTS = build/bert_x16/reports/ihp-sg13g2/bert_x16/base
X16_LANE_FILES = build/lane_1066/views/lane.lef build/lane_1066/views/lane_slow.lib build/lane_1066/views/lane_typ.lib \
    build/lane_1066/views/lane_fast.lib build/lane_1066/results/ihp-sg13g2/lane/base/6_final.gds
X16_STAGE ?= place

.PHONY: x16-lane x16-place x16-route
x16-lane:
	for file in $(X16_LANE_FILES); do test -f $$file || { echo "missing lane file $$file"; exit 1; }; done

x16-place: x16-lane $(X16_SYNTH)
	$(call flow_make,bert_x16) $(X16_STAGE)
	$(call flow_make,bert_x16) images

# Through GDS, then the routed timing of every mode with hold, and the floorplan checks of the
# placed and the routed layout.
x16-route:
	$(MAKE) x16-place X16_STAGE=finish
	$(call flow_make,bert_x16) mode_timing TIMING_STAGE=6_final
	python3 scripts/check_timing.py bert_x16 --stage 6_final --hold --reports $(X16_REPORTS)
	$(MAKE) x16-check-floorplan
	$(MAKE) x16-check-routed

# FLOORPLAN CHECKS
# The placed layout against the derivative's floorplan and scan targets, and its lanes' PHY pins,
# the keep-out and clk against the grade's routed top.
X16_CHECK_DEF ?= $(X16_RESULTS)/3_place.def
X16_REFERENCE_DEF ?= build/bert_1066/results/ihp-sg13g2/bert/base/6_final.def
X16_CHECK_DIR = build/x16_check

.PHONY: x16-check-floorplan x16-check-routed x16-check-floorplan-fault
x16-check-floorplan:
	openroad -python -exit scripts/check_floorplan.py bert_x16 --def $(X16_CHECK_DEF)
	python3 scripts/check_x16_pins.py $(X16_CHECK_DEF) $(X16_REFERENCE_DEF)

# The routed layout has lost the floorplan's routing obstructions, so its keep-out is judged by wires.
# Its spares must stand as planned, and each revision tie must drive its read gate with its twin beside it.
X16_SPARE_LEFS = $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
    $(foreach macro,RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist,$(KIT_REF)/sg13g2_sram/lef/$(macro).lef) \
    build/lane_1066/views/lane.lef

x16-check-routed:
	mkdir -p $(X16_CHECK_DIR)
	openroad -python -exit scripts/check_floorplan.py bert_x16 --routed --def $(X16_RESULTS)/6_final.def
	python3 scripts/check_x16_pins.py $(X16_RESULTS)/6_final.def $(X16_REFERENCE_DEF)
	python3 spare/report.py $(X16_RESULTS)/6_final.def --plan $(X16_RESULTS)/spare_plan.txt \
	    $(foreach lef,$(X16_SPARE_LEFS),--lef $(lef)) --chains $(X16_RESULTS)/scan_chains.txt --level bert --revision-bits 8 \
	    --report $(X16_CHECK_DIR)/spares.rpt | tail -1
	python3 spare/check_revision.py --netlist $(X16_RESULTS)/6_final.v --def $(X16_RESULTS)/6_final.def --top bert_x16 \
	    --revision 0 | tail -1

# The floorplan check must fail on settings that move the keep-out off lane 1's blockage and on a
# routed layout with a signal wire over the keep-out, and the pin check on a layout with one of
# lane 1's PHY pins moved by one track.
x16-check-floorplan-fault:
	rm -rf $(X16_CHECK_DIR)
	mkdir -p $(X16_CHECK_DIR)
	! openroad -python -exit scripts/check_floorplan.py bert_x16 --def $(X16_CHECK_DEF) \
	    --config tests/cases/x16_keepout_moved.mk > $(X16_CHECK_DIR)/keepout_moved.log 2>&1
	grep "^FAIL lane 1's blockage covers the die's keep-out" $(X16_CHECK_DIR)/keepout_moved.log
	sed -f tests/cases/x16_wire_over_keepout.sed $(X16_RESULTS)/6_final.def > $(X16_CHECK_DIR)/wire_over_keepout.def
	! cmp -s $(X16_RESULTS)/6_final.def $(X16_CHECK_DIR)/wire_over_keepout.def
	! openroad -python -exit scripts/check_floorplan.py bert_x16 --routed --def $(X16_CHECK_DIR)/wire_over_keepout.def \
	    > $(X16_CHECK_DIR)/wire_over_keepout.log 2>&1
	grep "^FAIL no Metal1 to TopMetal2 shape in the keep-out (phy_rd_data\[100\]: 1)" $(X16_CHECK_DIR)/wire_over_keepout.log
	test "$$(grep -c "^FAIL" $(X16_CHECK_DIR)/wire_over_keepout.log)" = 1
	sed -f tests/cases/x16_pin_moved.sed $(X16_CHECK_DEF) > $(X16_CHECK_DIR)/pin_moved.def
	! cmp -s $(X16_CHECK_DEF) $(X16_CHECK_DIR)/pin_moved.def
	! python3 scripts/check_x16_pins.py $(X16_CHECK_DIR)/pin_moved.def $(X16_REFERENCE_DEF) > $(X16_CHECK_DIR)/pin_moved.log
	grep "^FAIL phy_rd_data\[100\] " $(X16_CHECK_DIR)/pin_moved.log
	test "$$(grep -c "^FAIL" $(X16_CHECK_DIR)/pin_moved.log)" = 1

# PICTURE
# The committed picture is scaled down from the flow's own image of the routed top.
.PHONY: x16-picture
x16-picture:
	mkdir -p doc/images
	convert build/bert_x16/final.png -resize 700x -colors 64 doc/images/bert_x16_final.png
