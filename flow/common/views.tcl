# Timing views and abstract of a partition, one corner a session: with
# several corners loaded every view takes the slow corner's clock-to-output.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(ABSTRACT_SOURCE).odb
# The views carry the built tree's arrivals, never the planned ones.
unset -nocomplain ::env(PLANNED_SRAM_LEAD) ::env(PLANNED_GATE_LEAD)
read_sdc $::env(VIEWS_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# Before the tree the clocks stay ideal; the view then carries no latency
if { [regexp {^[4-6]_} $::env(ABSTRACT_SOURCE)] } {
  set_propagated_clock [all_clocks]
}
if { [regexp {^(5_2|5_3|5_route|6_)} $::env(ABSTRACT_SOURCE)] } {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(OBJECTS_DIR)/$::env(ABSTRACT_SOURCE)_$::env(CORNERS).spef
  write_spef $spef
  read_spef $spef
} else {
  estimate_parasitics -placement
}
set_clock_latency -source 0 [all_clocks]

set corner $::env(CORNERS)
set in_obs 0
set lib $::env(VIEWS_DIR)/$::env(DESIGN_NAME)_$corner.lib
write_timing_model -library_name $::env(DESIGN_NAME)_$corner $lib

# CLOCK PIN LOAD
# The model gives a clock pin the load of the whole tree behind it (17.8 pF
# on the lane's clk), which no buffer of the top can drive, so the top's tree
# builder gave up. The pin takes the load of its own net instead, the tree's
# first cell and its wire.
set channel [open $lib]
set text [read $channel]
close $channel
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set name [get_full_name $source]
    set load [sta::format_capacitance [[get_nets $name] capacitance [sta::cmd_scene] max] 5]
    set start [string first "pin(\"$name\") \{" $text]
    set end [string first "timing()" $text $start]
    set head [string range $text $start $end]
    regsub -all {(capacitance : )[0-9.]+} $head "\\1$load" head
    regsub -all {(capacitance_range \()[0-9.]+, [0-9.]+} $head "\\1$load, $load" head
    set text [string replace $text $start $end $head]
    utl::info FLW 980 "Clock pin $name of the $corner view takes $load pF."
  }
}
set channel [open $lib w]
puts -nonewline $channel $text
close $channel
if { $corner eq "slow" } {
  set lef $::env(VIEWS_DIR)/$::env(DESIGN_NAME).lef
  write_abstract_lef -bloat_occupied_layers $lef

  # TopMetal1 holds only the supply straps, which are pins of the abstract.
  # Its blanket obstruction goes, so that the top can route over the lane
  # between the straps.
  set channel [open $lef]
  set lines [split [read $channel] \n]
  close $channel
  set kept {}
  set skip 0
  foreach line $lines {
    if { [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer] } {
      set skip [expr { $in_obs && $layer eq "TopMetal1" }]
    }
    if { [regexp {^\s*OBS\s*$} $line] } {
      set in_obs 1
    } elseif { [regexp {^\s*END\s*$} $line] } {
      set in_obs 0
      set skip 0
    }
    if { !$skip } {
      lappend kept $line
    }
  }
  set channel [open $lef w]
  puts -nonewline $channel [join $kept \n]
  close $channel
}
