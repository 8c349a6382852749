# Opens TopMetal1 over the lanes again for signal routing
foreach obstruction $::lane_grid_blockages {
  odb::dbObstruction_destroy $obstruction
}

# KEEP-OUT ON THE TOP METALS
# The grid's straps already cross the keep-out. The obstructions keep the
# top's own signals off TopMetal1 and TopMetal2 there, so that nothing but
# power straps crosses the monitor.
set tech [ord::get_db_tech]
set block [ord::get_db_block]
set keepout [lmap value $::env(KEEPOUT_AREA) { ord::microns_to_dbu $value }]
foreach name {TopMetal1 TopMetal2} {
  odb::dbObstruction_create $block [$tech findLayer $name] {*}$keepout
}
utl::info FLW 902 "Keep-out closed to signals on TopMetal1 and TopMetal2."

write_def $::env(RESULTS_DIR)/2_floorplan.def
