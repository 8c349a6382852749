source [file join [file dirname [info script]] .. common scan.tcl]

# A first placement without timing gives the flops' locations for stitching
global_placement -density $::env(PLACE_DENSITY)

# The top's chains are 8 to 11; the lanes' chains reach their pins by wire
scan_stitch {8 9 10 11} test_mode {*stage1* *stage2*} \
  $::env(RESULTS_DIR)/scan_chains.txt

# SPARE CELLS
source $::env(SPARE_CELLS)
spare_cells_top $::env(SPARE_PITCH)
