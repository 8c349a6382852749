source [file join [file dirname [info script]] sram_flops.tcl]

# SRAM CLOCK PINS
# The tree builder would put the SRAMs on a macro tree of their own, clocked
# apart from the registers. Their clock pins leave the clock net before the
# tree is built and join the register tree afterwards, beside the output
# flops that capture their read data.
proc sram_clock_pins { clock_net } {
  set pins {}
  foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    if { [[$inst getMaster] isBlock] && [string match RM_IHPSG13_* [[$inst getMaster] getName]] } {
      lappend pins $iterm
    }
  }
  return $pins
}

proc disconnect_sram_clocks { port } {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  set ::sram_clocks {}
  foreach iterm [sram_clock_pins $net] {
    dict lappend ::sram_clocks [[$iterm getInst] getName] [[$iterm getMTerm] getName]
    $iterm disconnect
  }
  utl::info FLW 960 "Took [dict size $::sram_clocks] SRAMs off the clock net for the tree."
}

proc sink_count { net } {
  set count 0
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK" } {
      incr count
    }
  }
  return [expr { $count + [llength [$net getBTerms]] }]
}

# Each SRAM joins the leaf net that clocks most of its output flops and has
# room under the fanout limit. Where no leaf has room, a copy of a leaf's
# buffer on the same parent net drives the SRAM alone.
proc hang_sram_clocks { max_fanout } {
  set block [ord::get_db_block]
  dict for {name pins} $::sram_clocks {
    set sram [$block findInst $name]
    set counts {}
    foreach iterm [$sram getITerms] {
      if { ![$iterm isOutputSignal] || [$iterm getNet] eq "NULL" } {
        continue
      }
      foreach flop [output_flops $iterm] {
        dict incr counts [[[$flop findITerm CLK] getNet] getName]
      }
    }
    if { ![dict size $counts] } {
      utl::error FLW 961 "SRAM $name drives no output flops."
    }
    set ranked [lsort -integer -decreasing -stride 2 -index 1 $counts]

    set target ""
    foreach {net_name flops} $ranked {
      set net [$block findNet $net_name]
      if { [sink_count $net] + [llength $pins] <= $max_fanout } {
        set target $net
        break
      }
    }
    if { $target eq "" } {
      set leaf [$block findNet [lindex $ranked 0]]
      set driver [[$leaf getFirstOutput] getInst]
      set twin [odb::dbInst_create $block [$driver getMaster] "${name}_clock_buffer"]
      lassign [$driver getLocation] x y
      $twin setLocation $x $y
      $twin setPlacementStatus PLACED
      set target [odb::dbNet_create $block "${name}_clock"]
      $target setSigType CLOCK
      foreach iterm [$driver getITerms] {
        set pin [[$iterm getMTerm] getName]
        if { [$iterm isInputSignal] } {
          set parent [$iterm getNet]
          [$twin findITerm $pin] connect $parent
        } elseif { [$iterm isOutputSignal] } {
          [$twin findITerm $pin] connect $target
        }
      }
      utl::info FLW 962 "SRAM $name on a copy of [$driver getName], parent fanout [sink_count $parent]."
    }
    foreach pin $pins {
      [$sram findITerm $pin] connect $target
    }
    utl::info FLW 963 "SRAM $name clocked from [$target getName] ([sink_count $target] sinks)."
  }
}

# SRAM CLOCK LEAD
# At 1,066 MT/s the 512x64 read leaves too little of the period for the
# 0.3 ns that every SRAM path must keep, so each SRAM is clocked ahead of
# its output flops: from the first tree net at least the given number of
# clock cells above their leaf that has the leaf's polarity and room under
# the fanout limit. The walk stays on the tree builder's own nets.
proc clock_net_input { net } {
  set output [$net getFirstOutput]
  if { $output eq "NULL" } {
    return ""
  }
  set driver [$output getInst]
  set master [[$driver getMaster] getName]
  if { ![regexp {^sg13g2_(buf|inv)_} $master] } {
    return ""
  }
  set input [[$driver findITerm A] getNet]
  if { ![string match clknet_* [$input getName]] } {
    return ""
  }
  return [list $input [string match sg13g2_inv_* $master]]
}

proc hang_sram_clocks_ahead { max_fanout cells } {
  set block [ord::get_db_block]
  dict for {name pins} $::sram_clocks {
    set sram [$block findInst $name]
    set counts {}
    foreach iterm [$sram getITerms] {
      if { ![$iterm isOutputSignal] || [$iterm getNet] eq "NULL" } {
        continue
      }
      foreach flop [output_flops $iterm] {
        dict incr counts [[[$flop findITerm CLK] getNet] getName]
      }
    }
    if { ![dict size $counts] } {
      utl::error FLW 961 "SRAM $name drives no output flops."
    }
    set leaf [$block findNet [lindex [lsort -integer -decreasing -stride 2 -index 1 $counts] 0]]

    set net $leaf
    set passed 0
    set inverted 0
    set target ""
    while { [set step [clock_net_input $net]] ne "" } {
      lassign $step net inverting
      incr passed
      set inverted [expr { $inverted ^ $inverting }]
      if { $passed >= $cells && !$inverted && [sink_count $net] + [llength $pins] <= $max_fanout } {
        set target $net
        break
      }
    }
    if { $target eq "" } {
      utl::error FLW 964 "No tree net $cells or more cells above the output flops of SRAM $name has room."
    }
    foreach pin $pins {
      [$sram findITerm $pin] connect $target
    }
    utl::info FLW 965 "SRAM $name clocked from [$target getName], $passed cells above its output flops' leaf [$leaf getName] ([sink_count $target] sinks)."
  }
}

# SRAM LEAD REPORT
# Each SRAM's clock arrival against the mean arrival of its output flops'
# clock pins, at the slow corner, with the clocks propagated.
proc report_sram_leads { file } {
  set block [ord::get_db_block]
  set report [open $file w]
  puts $report "sram clock_arrival flops flop_arrival lead"
  foreach name [dict keys $::sram_clocks] {
    set sram [$block findInst $name]
    set flops {}
    foreach iterm [$sram getITerms] {
      if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" } {
        lappend flops {*}[output_flops $iterm]
      }
    }
    set sum 0.0
    foreach flop [lsort -unique $flops] {
      set sum [expr { $sum + [get_property [sta::find_pin "[$flop getName]/CLK"] arrival_max_rise] }]
    }
    set mean [expr { $sum / [llength [lsort -unique $flops]] }]
    set pin [lindex [dict get $::sram_clocks $name] 0]
    set arrival [get_property [sta::find_pin "$name/$pin"] arrival_max_rise]
    puts $report [format "%s %.3f %d %.3f %.3f" $name $arrival [llength [lsort -unique $flops]] $mean [expr { $mean - $arrival }]]
    utl::info FLW 968 [format "SRAM %s leads its %d output flops by %.3f ns." $name [llength [lsort -unique $flops]] [expr { $mean - $arrival }]]
  }
  close $report
}
