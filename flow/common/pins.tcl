source [file join [file dirname [info script]] ports.tcl]

# Pins in the given order along one edge, from south to north on the west
# and east edges and from west to east on the north and south edges.
# Returns the coordinate after the last pin.
proc place_edge_pins { names edge layer start pitch } {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set x_max [ord::dbu_to_microns [$die xMax]]
  set y_max [ord::dbu_to_microns [$die yMax]]
  set position $start
  foreach name $names {
    switch $edge {
      west { set location [list 0 $position]; set size {0.8 0.2} }
      east { set location [list $x_max $position]; set size {0.8 0.2} }
      north { set location [list $position $y_max]; set size {0.2 0.8} }
      south { set location [list $position 0]; set size {0.2 0.8} }
    }
    place_pin -pin_name [[find_bterm $name] getName] -layer $layer -location $location \
      -pin_size $size -force_to_die_boundary
    set position [expr { $position + $pitch }]
  }
  return $position
}
