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

# METAL ECO
# A metal-only ECO's routed layout with its mapping (SPARE_ECO, on level SPARE_ECO_LEVEL): the spares
# it used by kind and cluster, the moved twin, and the free spares' counts and distances, against the
# base's plan, chains and places.
SPARE_ECO ?= ident
SPARE_ECO_LEVEL ?= bert
SPARE_ECO_DIR ?= build/metal/$(SPARE_ECO)
SPARE_ECO_DEF ?= build/$(SPARE_ECO_LEVEL)_1066/results/ihp-sg13g2/$(SPARE_ECO_LEVEL)/metal_$(SPARE_ECO)/6_final.def
spare_report_eco = $(call spare_report,$(SPARE_ECO_LEVEL),$(1),$(if $(3),$(3),$(SPARE_ECO_DEF))) \
    --connect $(if $(2),$(2),$(SPARE_ECO_DIR)/connect.tcl) --mapping $(SPARE_ECO_DIR)/mapping.rpt

.PHONY: spare-report-ident spare-report-ident-fault
spare-report-ident:
	mkdir -p $(SPARE_DIR)
	$(call spare_report_eco,$(SPARE_DIR)/$(SPARE_ECO_LEVEL)_$(SPARE_ECO)_spares.rpt) > $(SPARE_DIR)/$(SPARE_ECO_LEVEL)_$(SPARE_ECO).log 2>&1 \
	    || { grep "^FAIL" $(SPARE_DIR)/$(SPARE_ECO_LEVEL)_$(SPARE_ECO).log | head -20; exit 1; }
	tail -1 $(SPARE_DIR)/$(SPARE_ECO_LEVEL)_$(SPARE_ECO).log

# The ECO's report must fail with bit 0's read gate left on its tie, with a free spare's output on a
# net, and on connections with a line it cannot read.
SPARE_ECO_FAULT_DIR = $(SPARE_DIR)/fault_$(SPARE_ECO)
spare-report-ident-fault:
	rm -rf $(SPARE_ECO_FAULT_DIR)
	mkdir -p $(SPARE_ECO_FAULT_DIR)
	for case in revision_bit0_on_tie spare_free_output; do \
	    sed -f tests/cases/$$case.sed $(SPARE_ECO_DEF) > $(SPARE_ECO_FAULT_DIR)/$$case.def; \
	    if cmp -s $(SPARE_ECO_DEF) $(SPARE_ECO_FAULT_DIR)/$$case.def; then echo "case $$case changed nothing"; exit 1; fi; \
	done
	! $(call spare_report_eco,$(SPARE_ECO_FAULT_DIR)/bit0_on_tie.rpt,,$(SPARE_ECO_FAULT_DIR)/revision_bit0_on_tie.def) > /dev/null
	grep "^FAIL u_registers.u_revision_read_0/A1 is on .*, the mapping puts it on u_registers.u_revision_twin_0/L_HI" \
	    $(SPARE_ECO_FAULT_DIR)/bit0_on_tie.rpt
	grep "^FAIL revision twin u_registers.u_revision_twin_0 does not drive u_registers.u_revision_read_0/A1" \
	    $(SPARE_ECO_FAULT_DIR)/bit0_on_tie.rpt
	! $(call spare_report_eco,$(SPARE_ECO_FAULT_DIR)/free_output.rpt,,$(SPARE_ECO_FAULT_DIR)/spare_free_output.def) > /dev/null
	grep "^FAIL output spare_c20_xnor2/Y drives net" $(SPARE_ECO_FAULT_DIR)/free_output.rpt
	sed '1s/^metal_connect {\([^}]*\)} /metal_connect \1 /' $(SPARE_ECO_DIR)/connect.tcl > $(SPARE_ECO_FAULT_DIR)/connect.tcl
	! $(call spare_report_eco,$(SPARE_ECO_FAULT_DIR)/unreadable.rpt,$(SPARE_ECO_FAULT_DIR)/connect.tcl) > /dev/null
	grep "^FAIL unreadable line 1 of connections" $(SPARE_ECO_FAULT_DIR)/unreadable.rpt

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
