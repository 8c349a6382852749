# Opens TopMetal1 over the lanes again for signal routing
foreach obstruction $::lane_grid_blockages {
  odb::dbObstruction_destroy $obstruction
}

write_def $::env(RESULTS_DIR)/2_floorplan.def
