source [file join [file dirname [info script]] .. common scan.tcl]

# A first placement without timing gives the flops' locations for stitching
global_placement -density $::env(PLACE_DENSITY)

scan_stitch {0 1 2 3} test_mode {*stage1* *stage2*} \
  $::env(RESULTS_DIR)/scan_chains.txt

# SPARE CELLS
# Only the 1,066 MT/s grade sets SPARE_CELLS.
if { [info exists ::env(SPARE_CELLS)] } {
  source $::env(SPARE_CELLS)
  spare_cells_lane $::env(SPARE_PITCH)
}
