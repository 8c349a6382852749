# FUNCTIONAL ECO ON THE ROUTED TOP
# One step a call, named by ECO_STEP; each reads the database of the step before it in
# RESULTS_DIR and writes its own there, with a report in ECO_DIR:
#   netlist  eco_0_start  -> eco_1_netlist  the patch's cells made and wired, dead logic taken out
#   place    eco_1_netlist -> eco_2_place   new cells put on free sites beside their pins
#   repair   eco_2_place  -> eco_3_repair   setup and hold of the touched paths
#   route    eco_3_repair -> eco_4_route    global route of the touched nets, then detailed route
#   fill     eco_4_route  -> 6_1_fill       fillers in the gaps left, supplies joined, checks
# No cell of the start is moved. A cell of the start is removed only where the patch leaves it
# without a load, or where it is a filler on the site that a new cell takes.
source $::env(SCRIPTS_DIR)/util.tcl

set step $::env(ECO_STEP)
set eco_dir $::env(ECO_DIR)
set steps {netlist eco_0_start eco_1_netlist place eco_1_netlist eco_2_place
           repair eco_2_place eco_3_repair route eco_3_repair eco_4_route fill eco_4_route 6_1_fill}
set index [lsearch -exact $steps $step]
if { $index < 0 || $index % 3 != 0 } {
  error "ECO_STEP must be one of netlist, place, repair, route, fill, not '$step'"
}
set input [lindex $steps [expr { $index + 1 }]]
set output [lindex $steps [expr { $index + 2 }]]

read_db $::env(RESULTS_DIR)/$input.odb
set block [ord::get_db_block]
set db [ord::get_db]
set report [open $eco_dir/$step.rpt w]
proc say { text } {
  puts $::report $text
  puts $text
}

# The cells that the ECO made, and the nets it touched, travel between steps in text files.
proc read_list { name } {
  set path $::eco_dir/$name
  if { ![file exists $path] } {
    error "$path is missing: run the steps in order"
  }
  set channel [open $path]
  set items [lsearch -all -inline -not [split [read $channel] \n] {}]
  close $channel
  return $items
}

proc write_list { name items } {
  set channel [open $::eco_dir/$name w]
  foreach item $items {
    puts $channel $item
  }
  close $channel
}

proc find_inst { name } {
  set inst [$::block findInst $name]
  if { $inst eq "NULL" } {
    error "no instance $name in the layout"
  }
  return $inst
}

proc output_net { inst pin } {
  set iterm [$inst findITerm $pin]
  if { $iterm eq "NULL" } {
    error "[$inst getName] has no pin $pin"
  }
  set net [$iterm getNet]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create $::block "eco_net_[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

proc is_filler { inst } {
  return [string match sg13g2_fill_* [[$inst getMaster] getName]]
}

proc is_diode { inst } {
  return [expr { [[$inst getMaster] getName] eq "sg13g2_antennanp" }]
}

# A cell that the sweep may take out: a standard cell with no state, and not a filler, tap or diode.
proc is_logic { inst } {
  set master [$inst getMaster]
  set name [$master getName]
  return [expr { [string match sg13g2_* $name] && ![$master isSequential]
                 && ![regexp {^sg13g2_(fill|decap|antenna|tap|sdf|df|dl|lgcp|slgcp)} $name] }]
}

proc load_timing { } {
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
  set ::clock_tree_built 1
  read_sdc $::env(RESULTS_DIR)/eco_0_start.sdc
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_propagated_clock [all_clocks]
}

# The patch's cells, the nets into them and the sinks they drive, in the order that derive.py
# writes them.
proc touched_nets { } {
  set nets {}
  foreach name [read_list touched_nets.txt] {
    set net [$::block findNet $name]
    if { $net ne "NULL" } {
      lappend nets $net
    }
  }
  return $nets
}

# STEP NETLIST
if { $step eq "netlist" } {
  set ::new_cells {}
  set ::sources {}
  set ::sinks {}
  set ::tie_net(0) ""
  set ::tie_net(1) ""

  proc eco_cell { name master output } {
    set lib_master [$::db findMaster $master]
    if { $lib_master eq "NULL" } {
      error "no cell $master"
    }
    set inst [odb::dbInst_create $::block $lib_master eco_$name]
    set net [odb::dbNet_create $::block eco_net_$name]
    [$inst findITerm $output] connect $net
    lappend ::new_cells [$inst getName]
  }

  proc source_net { kind a b } {
    switch $kind {
      inst {
        return [output_net [find_inst $a] $b]
      }
      cell {
        return [output_net [find_inst eco_$a] $b]
      }
      port {
        set bterm [$::block findBTerm $a]
        if { $bterm eq "NULL" || [$bterm getNet] eq "NULL" } {
          error "no port $a"
        }
        # Behind an input buffer, the patch reads the buffer's output, as the rest does.
        set net [$bterm getNet]
        set loads [lmap it [$net getITerms] { expr { [$it isInputSignal] ? $it : [continue] } }]
        if { [llength $loads] == 1 && [string match sg13g2_buf_* [[[lindex $loads 0] getInst] getMaster] getName]] } {
          return [output_net [[lindex $loads 0] getInst] X]
        }
        return $net
      }
      const {
        if { $::tie_net($a) eq "" } {
          set master [$::db findMaster [expr { $a ? "sg13g2_tiehi" : "sg13g2_tielo" }]]
          set inst [odb::dbInst_create $::block $master eco_tie_$a]
          set ::tie_net($a) [odb::dbNet_create $::block eco_net_tie_$a]
          [$inst findITerm [expr { $a ? "L_HI" : "L_LO" }]] connect $::tie_net($a)
          lappend ::new_cells [$inst getName]
        }
        return $::tie_net($a)
      }
      default {
        error "unknown source kind $kind"
      }
    }
  }

  proc eco_input { name pin kind a b } {
    set inst [find_inst eco_$name]
    set net [source_net $kind $a $b]
    [$inst findITerm $pin] connect $net
    lappend ::sources [$net getName]
  }

  proc eco_sink { inst pin kind a b } {
    set iterm [[find_inst $inst] findITerm $pin]
    if { $iterm eq "NULL" } {
      error "$inst has no pin $pin"
    }
    set old [$iterm getNet]
    set net [source_net $kind $a $b]
    $iterm disconnect
    $iterm connect $net
    lappend ::sources [$net getName]
    lappend ::sinks [list $inst $pin [expr { $old eq "NULL" ? "" : [$old getName] }] [$net getName]]
  }

  source $eco_dir/patch.tcl
  say "cells added by the patch: [llength $::new_cells]"
  say "sinks rewired: [llength $::sinks]"

  # FANOUT
  # The library allows a fanout of 8. A net that the patch's loads take past it hands groups of
  # loads, the patch's first, to buffers of its own.
  set max_fanout 8
  set buffers 0
  set patch_pins {}
  foreach name $::new_cells {
    foreach iterm [[find_inst $name] getITerms] {
      if { [$iterm isInputSignal] } {
        lappend patch_pins $iterm
      }
    }
  }
  foreach sink $::sinks {
    lappend patch_pins [[find_inst [lindex $sink 0]] findITerm [lindex $sink 1]]
  }
  foreach name [lsort -unique $::sources] {
    set net [$block findNet $name]
    set patch_loads {}
    set other_loads {}
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] || [is_diode [$iterm getInst]] } {
        continue
      }
      if { [lsearch -exact $patch_pins $iterm] >= 0 } {
        lappend patch_loads $iterm
      } else {
        lappend other_loads $iterm
      }
    }
    set loads [concat $patch_loads $other_loads]
    while { [llength $loads] > $max_fanout } {
      set group [lrange $loads 0 [expr { $max_fanout - 1 }]]
      set loads [lrange $loads $max_fanout end]
      set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_2] eco_fanout_$buffers]
      set branch [odb::dbNet_create $block eco_net_fanout_$buffers]
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $branch
      foreach iterm $group {
        $iterm disconnect
        $iterm connect $branch
      }
      lappend loads [$buffer findITerm A]
      lappend ::new_cells [$buffer getName]
      lappend ::sources [$branch getName]
      say "  fanout buffer eco_fanout_$buffers on $name for [llength $group] loads"
      incr buffers
    }
  }
  say "fanout buffers added: $buffers"

  # Dead logic: from the sinks' old nets back, a net without a load (a diode is none) loses its
  # driver if that is logic, and the sweep goes on through the driver's inputs.
  set removed {}
  set queue [lmap sink $::sinks { lindex $sink 2 }]
  while { [llength $queue] } {
    set name [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set net [$block findNet $name]
    if { $net eq "NULL" || [llength [$net getBTerms]] } {
      continue
    }
    set driver ""
    set loads 0
    set diodes {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { [$iterm isOutputSignal] } {
        set driver $inst
      } elseif { [is_diode $inst] } {
        lappend diodes $inst
      } elseif { [$iterm isInputSignal] } {
        incr loads
      }
    }
    if { $loads || $driver eq "" || ![is_logic $driver] } {
      continue
    }
    foreach iterm [$driver getITerms] {
      if { [$iterm isInputSignal] && [$iterm getNet] ne "NULL" } {
        lappend queue [[$iterm getNet] getName]
      }
    }
    foreach diode $diodes {
      lappend removed "[$diode getName] [[$diode getMaster] getName]"
      odb::dbInst_destroy $diode
    }
    lappend removed "[$driver getName] [[$driver getMaster] getName]"
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
  }
  say "cells removed as dead logic: [llength $removed]"
  foreach line $removed {
    say "  removed $line"
  }

  # The touched nets: those into and out of new cells, and the sinks' new nets.
  set touched {}
  foreach name $::new_cells {
    foreach iterm [[find_inst $name] getITerms] {
      set net [$iterm getNet]
      if { $net ne "NULL" && [$net getSigType] ni {POWER GROUND} } {
        lappend touched [$net getName]
      }
    }
  }
  foreach sink $::sinks {
    lappend touched [lindex $sink 3]
  }
  set touched [lsort -unique $touched]
  say "nets touched: [llength $touched]"
  write_list new_cells.txt $::new_cells
  write_list removed_cells.txt [lmap line $removed { lindex $line 0 }]
  write_list touched_nets.txt $touched
  write_list sinks.txt [lmap sink $::sinks { list [lindex $sink 0] [lindex $sink 1] }]
}

# STEP PLACE
# Each new cell goes to the free sites (a run of fillers) nearest the mean place of the cells it
# is wired to; cells wired only to new cells follow those. The fillers under it are removed and
# the rest of their run is filled again.
if { $step eq "place" } {
  set new_cells [read_list new_cells.txt]
  set dbu [$block getDbUnitsPerMicron]
  set site_width 480
  foreach row [$block getRows] {
    set site_width [[$row getSite] getWidth]
    break
  }

  proc center { inst } {
    set box [$inst getBBox]
    return [list [expr { ([$box xMin] + [$box xMax]) / 2.0 }] [expr { ([$box yMin] + [$box yMax]) / 2.0 }]]
  }

  # Targets: the mean of the placed neighbours, then of the targets of new ones, a few rounds.
  array set target {}
  array set neighbours {}
  foreach name $new_cells {
    set inst [find_inst $name]
    set neighbours($name) {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net eq "NULL" || [$net getSigType] in {POWER GROUND} } {
        continue
      }
      foreach other [$net getITerms] {
        set o [$other getInst]
        if { $o ne $inst && ![is_diode $o] } {
          lappend neighbours($name) [$o getName]
        }
      }
      foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend neighbours($name) [list port [expr { ([$box xMin] + [$box xMax]) / 2.0 }] [expr { ([$box yMin] + [$box yMax]) / 2.0 }]]
      }
    }
  }
  proc neighbour_place { item } {
    if { [lindex $item 0] eq "port" } {
      return [lrange $item 1 2]
    }
    if { [info exists ::target($item)] } {
      return $::target($item)
    }
    set inst [$::block findInst $item]
    if { [$inst getPlacementStatus] in {PLACED FIRM LOCKED COVER} } {
      return [center $inst]
    }
    return ""
  }
  for { set round 0 } { $round < 8 } { incr round } {
    foreach name $new_cells {
      set xs {}
      set ys {}
      foreach item $neighbours($name) {
        set place [neighbour_place $item]
        if { $place ne "" } {
          lappend xs [lindex $place 0]
          lappend ys [lindex $place 1]
        }
      }
      if { [llength $xs] } {
        set target($name) [list [expr { [tcl::mathop::+ {*}$xs] / [llength $xs] }] \
                                [expr { [tcl::mathop::+ {*}$ys] / [llength $ys] }]]
      }
    }
  }

  # Free space: per row, runs of abutting fillers.
  set rows {}
  foreach row [$block getRows] {
    lappend rows $row
  }
  array set row_fillers {}
  foreach inst [$block getInsts] {
    if { [is_filler $inst] } {
      lassign [$inst getLocation] x y
      lappend row_fillers($y) [list $x [expr { $x + [[$inst getMaster] getWidth] }] [$inst getName]]
    }
  }
  proc runs { y } {
    set runs {}
    set fillers [lsort -integer -index 0 $::row_fillers($y)]
    set start ""
    foreach filler $fillers {
      lassign $filler x0 x1 name
      if { $start ne "" && $x0 == $end } {
        set end $x1
        lappend members $filler
      } else {
        if { $start ne "" } {
          lappend runs [list $start $end $members]
        }
        set start $x0
        set end $x1
        set members [list $filler]
      }
    }
    if { $start ne "" } {
      lappend runs [list $start $end $members]
    }
    return $runs
  }
  set fill_sizes {8 4 2 1}
  set ::fill_count 0
  proc fill_gap { x0 x1 y orient } {
    set made {}
    while { $x0 < $x1 } {
      foreach size $::fill_sizes {
        set master [$::db findMaster sg13g2_fill_$size]
        if { $x0 + [$master getWidth] <= $x1 } {
          break
        }
      }
      set inst [odb::dbInst_create $::block $master ECO_FILLER_$::fill_count]
      incr ::fill_count
      $inst setOrient $orient
      $inst setLocation $x0 $y
      $inst setPlacementStatus PLACED
      lappend ::row_fillers($y) [list $x0 [expr { $x0 + [$master getWidth] }] [$inst getName]]
      lappend made [$inst getName]
      set x0 [expr { $x0 + [$master getWidth] }]
    }
    return $made
  }
  array set row_orient {}
  foreach row $rows {
    lassign [$row getOrigin] rx ry
    set row_orient($ry) [$row getOrient]
  }

  set removed_fillers {}
  set placed {}
  set moves {}
  # Wider cells first, so that they find runs before the small ones split them.
  set order [lsort -decreasing -command { apply { {a b} {
    expr { [[[$::block findInst $a] getMaster] getWidth] - [[[$::block findInst $b] getMaster] getWidth] }
  } } } $new_cells]
  foreach name $order {
    set inst [find_inst $name]
    if { ![info exists target($name)] } {
      error "$name is wired to no placed cell"
    }
    lassign $target($name) tx ty
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set best ""
    set best_cost 1e30
    foreach y [array names row_fillers] {
      set dy [expr { abs($y + $height / 2.0 - $ty) }]
      if { $dy >= $best_cost } {
        continue
      }
      foreach run [runs $y] {
        lassign $run x0 x1
        if { $x1 - $x0 < $width } {
          continue
        }
        set x [expr { $tx - $width / 2.0 }]
        set x [expr { max($x0, min($x1 - $width, $x)) }]
        set x [expr { $x0 + round(($x - $x0) / double($::site_width)) * $::site_width }]
        if { $x + $width > $x1 } {
          set x [expr { $x - $::site_width }]
        }
        set cost [expr { abs($x + $width / 2.0 - $tx) + $dy }]
        if { $cost < $best_cost } {
          set best_cost $cost
          set best [list $x $y $run]
        }
      }
    }
    if { $best eq "" } {
      error "no free sites for $name"
    }
    lassign $best x y run
    set right [expr { $x + $width }]
    # Fillers under the cell go; those that stick out leave their outer part to new fillers.
    set keep {}
    set over {}
    foreach filler $row_fillers($y) {
      lassign $filler f0 f1 fname
      if { $f1 <= $x || $f0 >= $right } {
        lappend keep $filler
      } else {
        lappend over $filler
      }
    }
    set row_fillers($y) $keep
    foreach filler $over {
      lassign $filler f0 f1 fname
      if { [string match ECO_FILLER_* $fname] } {
        set placed [lsearch -all -inline -not -exact $placed $fname]
      } else {
        lappend removed_fillers $fname
      }
      odb::dbInst_destroy [find_inst $fname]
      if { $f0 < $x } {
        lappend placed {*}[fill_gap $f0 $x $y $row_orient($y)]
      }
      if { $f1 > $right } {
        lappend placed {*}[fill_gap $right $f1 $y $row_orient($y)]
      }
    }
    $inst setOrient $row_orient($y)
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend moves [format "%s %s at %.2f %.2f, %.1f um from its target" $name [[$inst getMaster] getName] \
      [expr { $x / double($dbu) }] [expr { $y / double($dbu) }] [expr { $best_cost / double($dbu) }]]
  }
  global_connect
  foreach line $moves {
    say "  placed $line"
  }
  say "fillers removed under new cells: [llength $removed_fillers]"
  say "fillers added in the gaps beside them: [llength $placed]"
  write_list removed_fillers.txt $removed_fillers
  write_list added_fillers.txt $placed
  # check_placement stops the step with DPL-0033 on any overlap or misaligned cell.
  check_placement -verbose -report_file_name $eco_dir/check_placement.rpt
  say "check_placement: legal"
}

# TOUCHED PATHS
# The sinks' data pins, and every path through a new cell or out of a sink's register.
proc touched_pins { } {
  set pins {}
  foreach name [read_list new_cells.txt] {
    foreach pin [get_pins -of_objects [get_cells $name]] {
      lappend pins $pin
    }
  }
  return $pins
}

proc worst { kind args } {
  set worst 1e30
  set where ""
  foreach path [find_timing_paths {*}$args -path_delay $kind -group_path_count 1 -sort_by_slack] {
    set slack [get_property $path slack]
    if { $slack < $worst } {
      set worst $slack
      set where [get_full_name [get_property $path endpoint]]
    }
  }
  return [list $worst $where]
}

proc touched_slack { label } {
  set sinks [lmap line [read_list sinks.txt] { lindex $line 0 }]
  set sink_cells [get_cells $sinks]
  set results {}
  foreach kind {max min} name {setup hold} {
    lassign [worst $kind -through [touched_pins]] through_slack through_end
    lassign [worst $kind -from $sink_cells] from_slack from_end
    set slack [expr { min($through_slack, $from_slack) }]
    set end [expr { $through_slack <= $from_slack ? $through_end : $from_end }]
    say [format "%s %s: worst slack %.3f ns at %s (through new cells %.3f, from the sinks' registers %.3f)" \
      $label $name $slack $end $through_slack $from_slack]
    lappend results $slack
  }
  return $results
}

# STEP REPAIR
# Timed on placement estimates for every net, at the slow and fast corners. Only the touched paths
# are judged and repaired: a hold miss at a sink's data pin gets a delay cell before the pin, a
# setup miss a larger drive on the new cells of its path.
if { $step eq "repair" } {
  load_timing
  estimate_parasitics -placement
  lassign [touched_slack "before repair"] setup hold
  set added {}
  set resized {}
  set round 0
  while { ($setup < 0 || $hold < 0) && $round < 4 } {
    incr round
    if { $hold < 0 } {
      foreach line [read_list sinks.txt] {
        lassign $line inst pin
        set pin_name "$inst/$pin"
        set slack [get_property [get_pins $pin_name] min_slack]
        if { $slack < 0 } {
          set buffer [insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins [get_pins $pin_name] \
            -buffer_name eco_hold -net_name eco_hold_net]
          lappend added [get_full_name $buffer]
        }
      }
    }
    if { $setup < 0 } {
      foreach name [read_list new_cells.txt] {
        set cell [get_cells $name]
        set slack [get_property [get_pins -of_objects $cell -filter "direction == output"] max_slack]
        if { $slack < 0 } {
          set master [get_property $cell ref_name]
          if { [regsub {_1$} $master _2 larger] && [get_lib_cells -quiet */$larger] ne "" } {
            replace_cell $cell $larger
            lappend resized "$name $larger"
          }
        }
      }
    }
    estimate_parasitics -placement
    lassign [touched_slack "repair round $round"] setup hold
  }
  if { [llength $added] } {
    # The delay cells go to free sites like the patch's own cells.
    write_list repair_cells.txt $added
  }
  say "cells added by repair: [llength $added]"
  say "cells resized by repair: [llength $resized]"
  foreach line [concat $added $resized] {
    say "  $line"
  }
  if { $setup < 0 || $hold < 0 } {
    error "the touched paths still miss after $round rounds"
  }
  write_list resized_cells.txt $resized
}

# STEP ROUTE
# The touched nets lose their wires and are routed again, globally and then in detail; all other
# wires stay and are only moved where the router must make way.
if { $step eq "route" } {
  source $::env(FASTROUTE_TCL)
  # The top's own global-route script is not run: it places the lane pin diodes, which the
  # start holds already.
  set touched [touched_nets]
  global_route -start_incremental
  set rerouted 0
  foreach net $touched {
    if { [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
    incr rerouted
  }
  global_route -end_incremental
  say "nets routed again: $rerouted"
  detailed_route -output_drc $eco_dir/route_drc.rpt -verbose 1
  # The router's own check of the whole layout: its report must exist and list nothing.
  file delete $eco_dir/route_check.rpt
  detailed_route -check_only -output_drc $eco_dir/route_check.rpt
  if { ![file exists $eco_dir/route_check.rpt] } {
    error "the router's check wrote no report"
  }
  set channel [open $eco_dir/route_check.rpt]
  set faults [string trim [read $channel]]
  close $channel
  if { $faults ne "" } {
    error "the router's check finds violations: see $eco_dir/route_check.rpt"
  }
  say "router violations left: 0"
  set wiring [check_wiring]
  say "wiring faults: $wiring"
  if { $wiring != 0 } {
    error "the ECO's wiring has $wiring faults"
  }
}

# STEP FILL
# The place step filled the gaps beside the new cells; any gap left gets fillers here, the
# supplies are joined, and placement and antennas are checked once more.
if { $step eq "fill" } {
  filler_placement -prefix ECO_FILLER_GAP_ {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  set gaps [llength [lsearch -all -glob [lmap i [$block getInsts] { $i getName }] ECO_FILLER_GAP_*]]
  say "fillers for gaps left: $gaps"
  global_connect
  check_placement -verbose -report_file_name $eco_dir/check_placement_final.rpt
  say "check_placement: legal"
  set antennas [check_antennas -report_file $eco_dir/antennas.rpt]
  say "antenna violations: $antennas"
  foreach name {6_1_fill.sdc 6_final.sdc} {
    file copy -force $::env(RESULTS_DIR)/eco_0_start.sdc $::env(RESULTS_DIR)/$name
  }
}

orfs_write_db $::env(RESULTS_DIR)/$output.odb
close $report
