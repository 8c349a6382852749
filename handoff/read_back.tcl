# Times the top with its four lanes under a stand-alone SDC, at one corner, as the chip's timing run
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
# A forwarded clock's output port is the source of its clock, not a data endpoint, so it is left out.
with_output_to_variable text { check_setup -unconstrained_endpoints -verbose }
set sources {}
foreach clock [all_clocks] {
    foreach pin [get_property $clock sources] {
        lappend sources [get_full_name $pin]
    }
}
set count 0
set listed {}
foreach line [split [string trim $text] "\n"] {
    if {[regexp {^Warning: There (?:is|are) (\d+) unconstrained endpoints?\.$} [string trim $line] -> count]} {
        continue
    } elseif {[regexp {^\s+(\S+)\s*$} $line -> name]} {
        lappend listed $name
    } elseif {[string trim $line] ne ""} {
        error "unread line of the endpoint check: $line"
    }
}
if {$count != [llength $listed]} {
    error "the endpoint check counts $count and lists [llength $listed]"
}
set endpoints [lmap name $listed { expr {$name in $sources ? [continue] : $name} }]
set clock_ports [lmap name $listed { expr {$name in $sources ? $name : [continue]} }]

set report [open $::env(REPORT) w]
puts $report "mode $mode corner $corner stage read-back sdc $::env(SDC)"
puts $report "setup_wns [sta::worst_slack -max]"
puts $report "setup_tns [sta::total_negative_slack -max]"
puts $report "hold_wns [sta::worst_slack -min]"
puts $report "hold_tns [sta::total_negative_slack -min]"
puts $report "unconstrained [llength $endpoints] [lrange $endpoints 0 19]"
puts $report "clock_sources_left_out [llength $clock_ports] $clock_ports"
close $report
report_checks -path_delay max -digits 3 >> $::env(REPORT)
report_checks -path_delay min -digits 3 >> $::env(REPORT)

} error]} {
    puts "ERROR: $error"
    exit 1
}
