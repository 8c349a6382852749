# Monitor keep-out: a hard placement blockage and an obstruction on each
# routing layer up to Metal5, so that only TopMetal1 and TopMetal2 cross it.
proc add_keepout { x0 y0 x1 y1 } {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set box [list [ord::microns_to_dbu $x0] [ord::microns_to_dbu $y0] \
    [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1]]

  odb::dbBlockage_create $block {*}$box

  foreach name {Metal1 Metal2 Metal3 Metal4 Metal5} {
    odb::dbObstruction_create $block [$tech findLayer $name] {*}$box
  }
  utl::info FLW 901 "Keep-out at ($x0, $y0) to ($x1, $y1) um on cells and Metal1 to Metal5."
}

# Hard placement blockage over a channel that only the router may use
proc add_channel_blockage { x0 y0 x1 y1 } {
  set block [ord::get_db_block]
  odb::dbBlockage_create $block \
    [ord::microns_to_dbu $x0] [ord::microns_to_dbu $y0] \
    [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1]
}
