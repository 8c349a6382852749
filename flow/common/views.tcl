# Timing views and abstract of a partition, one corner a session: with
# several corners loaded every view takes the slow corner's clock-to-output.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(ABSTRACT_SOURCE).odb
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
write_timing_model -library_name $::env(DESIGN_NAME)_$corner \
  $::env(VIEWS_DIR)/$::env(DESIGN_NAME)_$corner.lib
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
