# Opens TopMetal1 over the lanes again for signal routing
foreach obstruction $::lane_grid_blockages {
  odb::dbObstruction_destroy $obstruction
}

# KEEP-OUT ON THE TOP METALS
# The grid's straps already cross the keep-out. The obstructions keep the
# top's own signals off TopMetal1 and TopMetal2 there, so that nothing but
# power straps crosses the monitor. They fill the gaps between the straps
# and keep the layer's spacing to them, since an obstruction on a strap or
# beside it counts as a violation. No wire fits in that spacing.
set tech [ord::get_db_tech]
set block [ord::get_db_block]
lassign [lmap value $::env(KEEPOUT_AREA) { ord::microns_to_dbu $value }] x0 y0 x1 y1
set obstructions 0
foreach name {TopMetal1 TopMetal2} {
  set layer [$tech findLayer $name]
  set across [expr { [$layer getDirection] eq "HORIZONTAL" }]
  set spacing [$layer getSpacing]
  set spans {}
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if { [$box isVia] || [$box getTechLayer] ne $layer } {
          continue
        }
        if { [$box xMax] <= $x0 || [$box xMin] >= $x1 || [$box yMax] <= $y0 || [$box yMin] >= $y1 } {
          continue
        }
        if { $across ? ([$box xMin] > $x0 || [$box xMax] < $x1) : ([$box yMin] > $y0 || [$box yMax] < $y1) } {
          utl::error FLW 903 "A $name strap of [$net getName] ends inside the keep-out."
        }
        set low [expr { ($across ? [$box yMin] : [$box xMin]) - $spacing }]
        set high [expr { ($across ? [$box yMax] : [$box xMax]) + $spacing }]
        lappend spans [list $low $high]
      }
    }
  }
  set position [expr { $across ? $y0 : $x0 }]
  set end [expr { $across ? $y1 : $x1 }]
  foreach span [concat [lsort -integer -index 0 $spans] [list [list $end $end]]] {
    lassign $span low high
    set low [expr { min($low, $end) }]
    if { $low > $position } {
      if { $across } {
        odb::dbObstruction_create $block $layer $x0 $position $x1 $low
      } else {
        odb::dbObstruction_create $block $layer $position $y0 $low $y1
      }
      incr obstructions
    }
    set position [expr { max($position, $high) }]
  }
}
utl::info FLW 902 "Keep-out closed to signals on TopMetal1 and TopMetal2 by $obstructions obstructions between the straps."

write_def $::env(RESULTS_DIR)/2_floorplan.def
