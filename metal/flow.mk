# One stage of the metal-only ECO (metal/metal.tcl) on the stock flow's variables, in a variant of its
# own (FLOW_VARIANT); its reports go to METAL_DIR.
METAL_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
export METAL_DIR

.PHONY: metal_stage
metal_stage:
	mkdir -p $(LOG_DIR) $(METAL_DIR)
	METAL_STAGE=$(METAL_STAGE) $(OPENROAD_CMD) $(METAL_FLOW)/metal.tcl \
	  > $(LOG_DIR)/metal_$(METAL_STAGE).log 2>&1 || { tail -30 $(LOG_DIR)/metal_$(METAL_STAGE).log; exit 1; }
