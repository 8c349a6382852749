# Monitor keep-out: a hard placement blockage and an obstruction on each
# routing layer up to Metal5. A top closes TopMetal1 and TopMetal2 to its
# signals there once its grid is built (close_keepout_top_metals).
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

# The grid's straps already cross the keep-out. The obstructions keep the
# top's own signals off TopMetal1 and TopMetal2 there, so that nothing but
# power straps crosses the monitor. They fill the gaps between the straps
# and keep the layer's spacing to them, since an obstruction on a strap or
# beside it counts as a violation. No wire fits in that spacing.
proc close_keepout_top_metals { x0 y0 x1 y1 } {
  set tech [ord::get_db_tech]
  set block [ord::get_db_block]
  lassign [lmap value [list $x0 $y0 $x1 $y1] { ord::microns_to_dbu $value }] x0 y0 x1 y1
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
}

# Hard placement blockage over a channel that only the router may use
proc add_channel_blockage { x0 y0 x1 y1 } {
  set block [ord::get_db_block]
  odb::dbBlockage_create $block \
    [ord::microns_to_dbu $x0] [ord::microns_to_dbu $y0] \
    [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1]
}
