# SRAM OUTPUT FLOPS
# Every SRAM output is registered by flops at its pins, because the read
# leaves little of the period. The flops that an output pin drives, through
# buffers at most, go into a region of the given depth beyond the halo on
# the macro's pin edge.
proc group_sram_output_flops { depth halo } {
  set block [ord::get_db_block]
  set total 0
  foreach sram [$block getInsts] {
    set master [$sram getMaster]
    if { ![$master isBlock] || ![string match RM_IHPSG13_* [$master getName]] } {
      continue
    }
    set flops {}
    foreach iterm [$sram getITerms] {
      if { ![$iterm isOutputSignal] || [$iterm getNet] eq "NULL" } {
        continue
      }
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
    }
    if { ![llength $flops] } {
      continue
    }

    # Pins on the bottom edge at R0 and on the top edge when mirrored in x
    set box [$sram getBBox]
    set gap [ord::microns_to_dbu $halo]
    set reach [ord::microns_to_dbu $depth]
    if { [$sram getOrient] eq "MX" } {
      set y0 [expr { [$box yMax] + $gap }]
      set y1 [expr { $y0 + $reach }]
    } else {
      set y1 [expr { [$box yMin] - $gap }]
      set y0 [expr { $y1 - $reach }]
    }
    set name "[$sram getName]_outputs"
    set region [odb::dbRegion_create $block $name]
    odb::dbBox_create $region [$box xMin] $y0 [$box xMax] $y1
    foreach flop [lsort -unique $flops] {
      $region addInst $flop
    }
    incr total [llength [lsort -unique $flops]]
  }
  utl::info FLW 950 "Grouped $total SRAM output flops at their macros' pins."
}
