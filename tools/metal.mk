# METAL-ONLY ECO
# The patch's logic, as derived from the grade's synthesis of the patched RTL, is built again from the
# spare cells' kinds alone (metal/spare_kinds.txt), so that it maps cell for cell onto spares.
# $(call metal_synth,LOGIC,OUT) writes OUT from LOGIC.
METAL_CELL_KINDS = metal/spare_kinds.txt
metal_synth = $(SYNTH_EXE) tools/metal_synth.tcl $(1) $(METAL_CELL_KINDS) $(2) > $(2).log 2>&1 || { tail -20 $(2).log; exit 1; }

# The router's options for a change on the metal layers alone: antenna violations are cured by metal
# bridges (a change of layer), and no repeater, diode or other cell is added.
export METAL_DETAILED_ROUTE_ARGS = -bridge_antennas -no_timing
