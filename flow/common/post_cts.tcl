# SRAM CLOCKS
hang_sram_clocks 8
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
check_placement -verbose
report_tns
report_wns
report_worst_slack -min
