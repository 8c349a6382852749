# SPARE CELLS
# Each level's spare report from its routed layout and the insertion's plan: counts, clusters, the
# spare flops' leaves, the distance from the logic to each kind, and the checks that fail it. With
# spare/revision.patch among the grade's patches the top must hold all eight revision ties.
SPARE_DIR = build/spares$(SUFFIX)
SPARE_REPORT = python3 spare/report.py
SPARE_LEFS_lane = $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
    $(foreach macro,$(MACROS_lane),$(KIT_REF)/sg13g2_sram/lef/$(macro).lef)
SPARE_LEFS_bert = $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
    $(foreach macro,$(MACROS_bert),$(KIT_REF)/sg13g2_sram/lef/$(macro).lef) $(LANE_VIEWS)/lane.lef
SPARE_REVISION_bert = $(if $(filter spare/revision.patch,$(POWER_PATCHES)),--revision-bits 8)
spare_report = $(SPARE_REPORT) $(if $(3),$(3),$(call results,$(1))/6_final.def) \
    --plan $(if $(4),$(4),$(call results,$(1))/spare_plan.txt) $(foreach lef,$(SPARE_LEFS_$(1)),--lef $(lef)) \
    --chains $(call results,$(1))/scan_chains.txt --level $(1) $(SPARE_REVISION_$(1)) --report $(2)

.PHONY: spare-report spare-report-fault spare-pictures
spare-report:
	mkdir -p $(SPARE_DIR)
	status=0; \
	$(call spare_report,lane,$(SPARE_DIR)/lane_spares.rpt) > $(SPARE_DIR)/lane.log 2>&1 || status=1; \
	tail -1 $(SPARE_DIR)/lane.log; \
	$(call spare_report,bert,$(SPARE_DIR)/bert_spares.rpt) > $(SPARE_DIR)/bert.log 2>&1 || status=1; \
	tail -1 $(SPARE_DIR)/bert.log; \
	exit $$status

# The report must fail on a copy of the lane's routed layout with one spare moved, on a plan with
# a line it cannot read and on a missing layout.
SPARE_REPORT_FAULT_DIR = $(SPARE_DIR)/fault
spare-report-fault:
	rm -rf $(SPARE_REPORT_FAULT_DIR)
	mkdir -p $(SPARE_REPORT_FAULT_DIR)
	sed -f tests/cases/spare_moved.sed $(call results,lane)/6_final.def > $(SPARE_REPORT_FAULT_DIR)/moved.def
	! cmp -s $(call results,lane)/6_final.def $(SPARE_REPORT_FAULT_DIR)/moved.def
	! $(call spare_report,lane,$(SPARE_REPORT_FAULT_DIR)/moved.rpt,$(SPARE_REPORT_FAULT_DIR)/moved.def) > /dev/null
	grep "^FAIL spare_c05_nand2 stands at (21.92, " $(SPARE_REPORT_FAULT_DIR)/moved.rpt
	test "$$(grep -c '^FAIL' $(SPARE_REPORT_FAULT_DIR)/moved.rpt)" = 2
	sed 's/^\(spare spare_c05_nand2 [^ ]* [^ ]*\) /\1,/' $(call results,lane)/spare_plan.txt > $(SPARE_REPORT_FAULT_DIR)/unreadable_plan.txt
	! $(call spare_report,lane,$(SPARE_REPORT_FAULT_DIR)/unreadable.rpt,,$(SPARE_REPORT_FAULT_DIR)/unreadable_plan.txt) > /dev/null
	grep "^FAIL unreadable line .* spare spare_c05_nand2" $(SPARE_REPORT_FAULT_DIR)/unreadable.rpt
	! $(call spare_report,lane,$(SPARE_REPORT_FAULT_DIR)/missing.rpt,$(SPARE_REPORT_FAULT_DIR)/missing.def) > /dev/null
	grep "^FAIL cannot read DEF" $(SPARE_REPORT_FAULT_DIR)/missing.rpt

# PICTURES
# Each level's routed layout with its spares highlighted, as build/LEVEL/spares.png, scaled down into
# doc/images like the flow's own pictures, the top at the lane's width so that its clusters show.
spare_picture = LEF_FILES="$(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef $(SPARE_LEFS_$(1))" \
    DEF_FILE=$(call results,$(1))/6_final.def IMAGE_FILE=$(CURDIR)/build/$(1)$(SUFFIX)/spares.png \
    $(PICTURE) spare/image.tcl > build/$(1)$(SUFFIX)/spares_image.log 2>&1

spare-pictures:
	$(call spare_picture,lane)
	$(call spare_picture,bert)
	mkdir -p doc/images
	convert build/lane$(SUFFIX)/spares.png -resize 900x -colors 64 doc/images/lane$(SUFFIX)_spares.png
	convert build/bert$(SUFFIX)/spares.png -resize 900x -colors 64 doc/images/bert$(SUFFIX)_spares.png
