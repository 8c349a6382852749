# PROJECT TARGETS
# Included at the end of each level's config.mk, after the stock flow's own
# variables are known.
export VIEWS_DIR = $(WORK_HOME)/views

$(SDC_FILE): $(FLOW_SDC)
	mkdir -p $(@D)
	echo "source $(FLOW_SDC)" > $@

.PHONY: views
views:
	mkdir -p $(VIEWS_DIR) $(LOG_DIR)
	for corner in fast typ slow; do \
	  CORNERS=$$corner $(OPENROAD_CMD) $(COMMON_FLOW)/views.tcl \
	    > $(LOG_DIR)/views_$$corner.log 2>&1 || exit 1; \
	done

# Pictures come from the open GUI, since the flow's own tool draws none
IMAGE_LEFS = $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)

# The routed layout is drawn once it exists, as final.png.
IMAGE_STAGES ?= 2_floorplan 3_place 6_final
.PHONY: images
images:
	for stage in $(IMAGE_STAGES); do \
	  image=$$stage; \
	  if [ $$stage = 6_final ]; then \
	    [ -f $(RESULTS_DIR)/6_final.def ] || continue; \
	    image=final; \
	  fi; \
	  LEF_FILES="$(IMAGE_LEFS)" DEF_FILE=$(RESULTS_DIR)/$$stage.def \
	  IMAGE_FILE=$(WORK_HOME)/$$image.png QT_QPA_PLATFORM=offscreen \
	  openroad -exit $(COMMON_FLOW)/save_image.tcl > $(LOG_DIR)/image_$$stage.log 2>&1 || exit 1; \
	done

# Placed timing of every sign-off mode at the slow and fast corners, one
# session each, from the mode's own constraints.
MODE_SDC_DIR ?= $(REPO_DIR)/constraints/$(DESIGN_NAME)
export TIMING_STAGE ?= 3_place

.PHONY: mode_timing
mode_timing:
	mkdir -p $(REPORTS_DIR) $(LOG_DIR)
	for mode in func mbist shift; do \
	  for corner in slow fast; do \
	    CORNERS=$$corner MODE_SDC=$(MODE_SDC_DIR)/$$mode.sdc SIGNOFF_MODE=$$mode \
	    TIMING_REPORT=$(REPORTS_DIR)/timing_$(TIMING_STAGE)_$${mode}_$$corner.rpt \
	      $(OPENROAD_CMD) $(COMMON_FLOW)/mode_timing.tcl \
	      > $(LOG_DIR)/timing_$(TIMING_STAGE)_$${mode}_$$corner.log 2>&1 || exit 1; \
	  done; \
	done

# One step of the functional ECO on the routed top (eco/eco.tcl), with
# FLOW_VARIANT=eco. Its patch and reports lie in ECO_DIR.
export ECO_DIR ?= $(WORK_HOME)/eco
.PHONY: eco_step
eco_step:
	mkdir -p $(LOG_DIR) $(ECO_DIR)
	ECO_STEP=$(ECO_STEP) $(OPENROAD_CMD) $(REPO_DIR)/eco/eco.tcl \
	  > $(LOG_DIR)/eco_$(ECO_STEP).log 2>&1 || { tail -30 $(LOG_DIR)/eco_$(ECO_STEP).log; exit 1; }
