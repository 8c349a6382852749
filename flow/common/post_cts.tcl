source [file join [file dirname [info script]] wire_rc.tcl]

# GATED TREES
source [file join [file dirname [info script]] clock_gates.tcl]
if { [llength [inferred_clock_gates]] } {
  buffer_gated_clocks sg13g2_buf_4
}

# SRAM CLOCKS
# SRAM_CLOCK_LEAD_CELLS, set only by the 1,066 MT/s grade, clocks the SRAMs
# ahead of their output flops.
if { [info exists ::env(SRAM_CLOCK_LEAD_CELLS)] } {
  hang_sram_clocks_ahead 8 $::env(SRAM_CLOCK_LEAD_CELLS)
} else {
  hang_sram_clocks 8
}
estimate_parasitics -placement

# PORT BUDGETS
# The constraints are read again behind the tree, so that the port delays
# count from the registers' mean clock arrival.
set ::clock_tree_built 1
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# SETUP AND HOLD
repair_timing_helper
detailed_placement
if { [info exists ::env(SRAM_CLOCK_LEAD_CELLS)] } {
  estimate_parasitics -placement
  report_sram_leads $::env(REPORTS_DIR)/sram_lead.rpt
}
check_placement -verbose
report_tns
report_wns
report_worst_slack -min
