source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(TIMING_STAGE).odb
read_sdc $::env(MODE_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# Behind a built tree the clocks are propagated; before it they stay ideal.
if { [regexp {^[4-6]_} $::env(TIMING_STAGE)] } {
  set_propagated_clock [all_clocks]
}
estimate_parasitics -placement

set report [open $::env(TIMING_REPORT) w]
puts $report "mode $::env(SIGNOFF_MODE) corner $::env(CORNERS) stage $::env(TIMING_STAGE)"
puts $report "setup_wns [sta::worst_slack -max]"
puts $report "setup_tns [sta::total_negative_slack -max]"
puts $report "hold_wns [sta::worst_slack -min]"
puts $report "hold_tns [sta::total_negative_slack -min]"
close $report
report_checks -path_delay max -group_path_count 5 -format end >> $::env(TIMING_REPORT)
report_checks -path_delay max -digits 3 >> $::env(TIMING_REPORT)
report_checks -path_delay min -group_path_count 5 -format end >> $::env(TIMING_REPORT)
report_check_types -violators >> $::env(TIMING_REPORT)
