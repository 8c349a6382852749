source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(TIMING_STAGE).odb

# Behind a built tree the clocks are propagated, and the port budgets count
# from the registers' mean clock arrival. Routed stages are extracted.
set tree_built [regexp {^[4-6]_} $::env(TIMING_STAGE)]
set ::clock_tree_built $tree_built
read_sdc $::env(MODE_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
if { $tree_built } {
  set_propagated_clock [all_clocks]
}
if { [regexp {^(5_2|5_3|5_route|6_)} $::env(TIMING_STAGE)] } {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(OBJECTS_DIR)/$::env(TIMING_STAGE)_$::env(CORNERS).spef
  write_spef $spef
  read_spef $spef
} else {
  estimate_parasitics -placement
}

set report [open $::env(TIMING_REPORT) w]
puts $report "mode $::env(SIGNOFF_MODE) corner $::env(CORNERS) stage $::env(TIMING_STAGE)"
puts $report "setup_wns [sta::worst_slack -max]"
puts $report "setup_tns [sta::total_negative_slack -max]"
puts $report "hold_wns [sta::worst_slack -min]"
puts $report "hold_tns [sta::total_negative_slack -min]"

# SRAM PATHS
# Worst setup slack of the paths out of and into the SRAM macros, held to 0.3 ns in functional use.
proc worst_through {pins} {
  set worst 1e30
  foreach path [find_timing_paths -through $pins -path_delay max -group_path_count 1] {
    set worst [expr { min($worst, [get_property $path slack]) }]
  }
  return $worst
}
set srams [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"]
set sram_outputs [get_pins -of_objects $srams -filter "direction == output"]
set sram_inputs [get_pins -of_objects $srams -filter "direction == input && name !~ *CLK"]
puts $report "srams [llength $srams]"
puts $report "sram_output_wns [worst_through $sram_outputs]"
puts $report "sram_input_wns [worst_through $sram_inputs]"
close $report
report_checks -path_delay max -group_path_count 5 -format end >> $::env(TIMING_REPORT)
report_checks -path_delay max -digits 3 >> $::env(TIMING_REPORT)
report_checks -path_delay min -group_path_count 5 -format end >> $::env(TIMING_REPORT)
report_check_types -violators >> $::env(TIMING_REPORT)
