source $::env(SCRIPTS_DIR)/util.tcl

set stage $::env(METAL_STAGE)
set metal_dir $::env(METAL_DIR)
# Each stage reads the database of the one before it and writes its own.
set stages {map metal_0_start metal_1_map connect metal_1_map metal_2_connect
            route metal_2_connect metal_3_route fill metal_3_route 6_1_fill}
set index [lsearch -exact $stages $stage]
if { $index < 0 || $index % 3 != 0 } {
  error "METAL_STAGE must be one of map, connect, route, fill, not '$stage'"
}
set input [lindex $stages [expr { $index + 1 }]]
set output [lindex $stages [expr { $index + 2 }]]

read_db $::env(RESULTS_DIR)/$input.odb
set block [ord::get_db_block]
set db [ord::get_db]
set report [open $metal_dir/$stage.rpt w]
proc say { text } {
  puts $::report $text
  puts $text
}

proc read_list { name } {
  set path $::metal_dir/$name
  if { ![file exists $path] } {
    error "$path is missing: run the stages in order"
  }
  set channel [open $path]
  set items [lsearch -all -inline -not [split [read $channel] \n] {}]
  close $channel
  return $items
}

proc write_list { name items } {
  set channel [open $::metal_dir/$name w]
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

# Every cell with its master, place and orientation, to hold the base layers to.
proc cell_list { } {
  set cells {}
  foreach inst [$::block getInsts] {
    lassign [$inst getLocation] x y
    lappend cells [list [$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient]]
  }
  return [lsort -index 0 $cells]
}

proc check_cells { } {
  set start [read_list start_cells.txt]
  set now [cell_list]
  if { [llength $start] != [llength $now] } {
    error "the layout has [llength $now] cells, the start [llength $start]"
  }
  foreach a $start b $now {
    if { $a ne $b } {
      error "a cell differs from the start: '$a' is now '$b'"
    }
  }
  say "cells: [llength $now], each with the start's master, place and orientation"
}

# Worst slack at every corner with the start's constraints, extracted from the routed wires.
proc stage_slack { label } {
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
  set ::clock_tree_built 1
  read_sdc $::env(RESULTS_DIR)/metal_0_start.sdc
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_propagated_clock [all_clocks]
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::metal_dir/${::stage}.spef
  write_spef $spef
  read_spef $spef
  say [format "%s: worst setup slack %.3f ns, worst hold slack %.3f ns (flow constraints)" $label \
    [sta::worst_slack -max] [sta::worst_slack -min]]
}

# STAGE MAP
# The mapping chose spares from the start's netlist; here each must be in the database, of the kind
# that the mapping read, with no load on its outputs.
if { $stage eq "map" } {
  write_list start_cells.txt [cell_list]
  set channel [open $metal_dir/connect.tcl]
  set calls [split [string trim [read $channel]] \n]
  close $channel
  set spares {}
  foreach call $calls {
    lassign $call - inst - kind driver
    if { [string match spare_* $inst] } {
      lappend spares $inst
    }
  }
  set spares [lsort -unique $spares]
  foreach name $spares {
    set inst [find_inst $name]
    foreach iterm [$inst getITerms] {
      if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" } {
        foreach other [[$iterm getNet] getITerms] {
          if { [$other isInputSignal] } {
            error "spare $name is in use: its output drives [[$other getInst] getName]"
          }
        }
      }
    }
    say "  $name [[$inst getMaster] getName] free"
  }
  say "spares to use: [llength $spares]"
  stage_slack "start"
}

# STAGE CONNECT
# A pin leaves its net and joins its source's net. The database refuses to change a don't-touch
# instance or net, so that mark is cleared for the change and set again after it.
if { $stage eq "connect" } {
  check_cells
  set touched {}
  proc source_net { kind name pin } {
    if { $kind eq "port" } {
      set bterm [$::block findBTerm $name]
      if { $bterm eq "NULL" || [$bterm getNet] eq "NULL" } {
        error "no port $name"
      }
      return [$bterm getNet]
    }
    set iterm [[find_inst $name] findITerm $pin]
    if { $iterm eq "NULL" } {
      error "$name has no pin $pin"
    }
    set net [$iterm getNet]
    if { $net eq "NULL" } {
      set net [odb::dbNet_create $::block [regsub -all {[^A-Za-z0-9]+} "metal_${name}_$pin" _]]
      with_touch [$iterm getInst] $net { $iterm connect $net }
    }
    return $net
  }
  proc with_touch { inst net body } {
    set held_inst [$inst isDoNotTouch]
    set held_net [expr { $net ne "NULL" && [$net isDoNotTouch] }]
    $inst setDoNotTouch 0
    if { $held_net } {
      $net setDoNotTouch 0
    }
    uplevel 1 $body
    if { $held_net } {
      $net setDoNotTouch 1
    }
    $inst setDoNotTouch $held_inst
  }
  proc metal_connect { name pin kind driver driver_pin } {
    set inst [find_inst $name]
    set iterm [$inst findITerm $pin]
    if { $iterm eq "NULL" } {
      error "$name has no pin $pin"
    }
    set net [source_net $kind $driver $driver_pin]
    set old [$iterm getNet]
    if { $old eq $net } {
      return
    }
    if { $old ne "NULL" } {
      with_touch $inst $old { $iterm disconnect }
      lappend ::touched [$old getName]
    }
    with_touch $inst $net { $iterm connect $net }
    lappend ::touched [$net getName]
    incr ::connections
    if { ![string match spare_* $name] } {
      incr ::cell_pins
    }
    say "  $name/$pin: [expr { $old eq "NULL" ? "open" : [$old getName] }] -> [$net getName]"
  }
  set connections 0
  set cell_pins 0
  source $metal_dir/connect.tcl
  set touched [lsort -unique $touched]
  write_list touched_nets.txt $touched
  say "pins moved: $connections ($cell_pins of existing cells, [expr { $connections - $cell_pins }] of spares)"
  say "nets touched: [llength $touched]"
}

# STAGE ROUTE
# Only the touched nets lose their wires; every cell is locked, so that the router moves none, and
# its options keep it from adding any (METAL_DETAILED_ROUTE_ARGS).
if { $stage eq "route" } {
  check_cells
  source $::env(FASTROUTE_TCL)
  set statuses {}
  foreach inst [$block getInsts] {
    lappend statuses $inst [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
  set touched {}
  foreach name [read_list touched_nets.txt] {
    set net [$block findNet $name]
    if { $net eq "NULL" } {
      error "touched net $name is not in the layout"
    }
    lappend touched $net
  }
  global_route -start_incremental
  foreach net $touched {
    if { [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  say "nets routed again: [llength $touched]"
  detailed_route {*}$::env(METAL_DETAILED_ROUTE_ARGS) -output_drc $metal_dir/route_drc.rpt -verbose 1
  foreach {inst status} $statuses {
    $inst setPlacementStatus $status
  }
  check_cells

  # The router's check of the whole layout must find nothing, and every touched net with loads
  # must have wires.
  file delete $metal_dir/route_check.rpt
  detailed_route -check_only -output_drc $metal_dir/route_check.rpt
  if { ![file exists $metal_dir/route_check.rpt] } {
    error "the router's check wrote no report"
  }
  set channel [open $metal_dir/route_check.rpt]
  set faults [string trim [read $channel]]
  close $channel
  if { $faults ne "" } {
    error "the router's check finds violations: see $metal_dir/route_check.rpt"
  }
  say "router violations: 0"
  foreach net $touched {
    if { [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL" } {
      error "touched net [$net getName] has no wires"
    }
  }
  set antennas [check_antennas -report_file $metal_dir/antennas.rpt]
  say "antenna violations: $antennas"
  if { $antennas != 0 } {
    error "antenna violations after the route: see $metal_dir/antennas.rpt"
  }
}

# STAGE FILL
# Metal fill as the start had it: the grade's flow fills only with USE_FILL, and a start without
# fill gets none.
if { $stage eq "fill" } {
  check_cells
  set fills [llength [$block getFills]]
  if { [info exists ::env(USE_FILL)] && $::env(USE_FILL) } {
    foreach fill [$block getFills] {
      odb::dbFill_destroy $fill
    }
    density_fill -rules $::env(FILL_CONFIG)
    say "metal fill: $fills shapes removed, [llength [$block getFills]] drawn again"
  } else {
    if { $fills } {
      error "the start has $fills fill shapes, and USE_FILL is not set"
    }
    say "metal fill: none, as in the start (USE_FILL not set)"
  }
  foreach name {6_1_fill.sdc 6_final.sdc} {
    file copy -force $::env(RESULTS_DIR)/metal_0_start.sdc $::env(RESULTS_DIR)/$name
  }
}

orfs_write_db $::env(RESULTS_DIR)/$output.odb
close $report
