source [file join [file dirname [info script]] .. common keepout.tcl]

# Opens TopMetal1 over the lanes again for signal routing
foreach obstruction $::lane_grid_blockages {
  odb::dbObstruction_destroy $obstruction
}

# KEEP-OUT ON THE TOP METALS
close_keepout_top_metals {*}$::env(KEEPOUT_AREA)

write_def $::env(RESULTS_DIR)/2_floorplan.def
