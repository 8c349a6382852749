# Times the top with its lanes under a stand-alone SDC, at one corner, as the chip's timing run
# reads the block. Environment: MODE, CORNERS (one corner), SDC, REPORT, and the design inputs of
# flat_design.tcl.
set mode $::env(MODE)
set corner $::env(CORNERS)

if {[catch {

source [file join [file dirname [info script]] flat_design.tcl]

# CONSTRAINTS
# The SDC is read before the parasitics, so that its port loads are timed with them.
puts "read-back: reading $::env(SDC)"
read_sdc $::env(SDC)
puts "read-back: constraints read"
read_parasitics

# UNCONSTRAINED ENDPOINTS
# A forwarded clock's output port is the source of its clock, not a data endpoint, so it is left out;
# endpoints on clocks that the mode holds by a clock gate are counted apart (scripts/unconstrained.tcl).
source [file join [file dirname [info script]] .. tools sta_compat.tcl]
source [file join [file dirname [info script]] .. scripts unconstrained.tcl]
set endpoints [endpoint_figures]

set report [open $::env(REPORT) w]
puts $report "mode $mode corner $corner stage read-back sdc $::env(SDC)"
puts $report "setup_wns [sta::worst_slack -max]"
puts $report "setup_tns [sta::total_negative_slack -max]"
puts $report "hold_wns [sta::worst_slack -min]"
puts $report "hold_tns [sta::total_negative_slack -min]"
put_endpoint_figures $report $endpoints
close $report
report_checks -path_delay max -digits 3 >> $::env(REPORT)
report_checks -path_delay min -digits 3 >> $::env(REPORT)

} error]} {
    puts "ERROR: $error"
    exit 1
}
