# SRAM OUTPUT FLOPS
# Every SRAM output is registered by flops at its pin, because the read
# leaves little of the period. The pin edge is cut into slices of adjacent
# outputs, bounded halfway to the next output and at least the given width,
# so that a few flops fit each row. The flops that the outputs drive
# (through buffers at most) go into a region over their slice, of the given
# depth beyond the gap to the macro.
proc output_flops { iterm } {
  set flops {}
  set nets [list [$iterm getNet]]
  while { [llength $nets] } {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach sink [$net getITerms] {
      if { ![$sink isInputSignal] } {
        continue
      }
      set inst [$sink getInst]
      set name [[$inst getMaster] getName]
      if { [string match sg13g2_*df* $name] && [[$sink getMTerm] getName] eq "D" } {
        lappend flops $inst
      } elseif { [regexp {^sg13g2_(buf|inv)_} $name] } {
        lappend nets [[$inst getFirstOutput] getNet]
      }
    }
  }
  return [lsort -unique $flops]
}

proc group_sram_output_flops { depth gap width } {
  set block [ord::get_db_block]
  set total 0
  foreach sram [$block getInsts] {
    set master [$sram getMaster]
    if { ![$master isBlock] || ![string match RM_IHPSG13_* [$master getName]] } {
      continue
    }
    set outputs {}
    foreach iterm [$sram getITerms] {
      if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" } {
        set flops [output_flops $iterm]
        if { [llength $flops] } {
          set pin [$iterm getBBox]
          lappend outputs [list [expr { ([$pin xMin] + [$pin xMax]) / 2 }] $flops]
        }
      }
    }
    if { ![llength $outputs] } {
      continue
    }
    set outputs [lsort -integer -index 0 $outputs]

    # Pins on the bottom edge at R0 and on the top edge when mirrored in x
    set box [$sram getBBox]
    if { [$sram getOrient] eq "MX" } {
      set y0 [expr { [$box yMax] + [ord::microns_to_dbu $gap] }]
      set y1 [expr { $y0 + [ord::microns_to_dbu $depth] }]
    } else {
      set y1 [expr { [$box yMin] - [ord::microns_to_dbu $gap] }]
      set y0 [expr { $y1 - [ord::microns_to_dbu $depth] }]
    }
    set x0 [$box xMin]
    set count [llength $outputs]
    set slice_flops {}
    set slice 0
    for { set index 0 } { $index < $count } { incr index } {
      lassign [lindex $outputs $index] x flops
      lappend slice_flops {*}$flops
      if { $index == $count - 1 } {
        set x1 [$box xMax]
      } else {
        set x1 [expr { ($x + [lindex $outputs [expr { $index + 1 }] 0]) / 2 }]
        if { $x1 - $x0 < [ord::microns_to_dbu $width] } {
          continue
        }
      }
      set region [odb::dbRegion_create $block "[$sram getName]_outputs$slice"]
      odb::dbBox_create $region $x0 $y0 $x1 $y1
      foreach flop $slice_flops {
        $region addInst $flop
      }
      incr total [llength $slice_flops]
      incr slice
      set slice_flops {}
      set x0 $x1
    }
  }
  utl::info FLW 950 "Placed $total SRAM output flops in regions at their pins."
}
