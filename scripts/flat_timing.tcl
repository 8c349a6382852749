# Flat timing of the top with every lane instance's own netlist and parasitics.
# Environment: MODE (func, mbist, shift), CORNER (slow, typ, fast), SIGNOFF_DIR (the folder of the
# sign-off runs' output folders), LANE_RUN and TOP_RUN (their names there: lane and bert, or the speed
# grade's lane_1066 and bert_1066), REPORT; SPEED_GRADE reaches the constraints. TOP_MODULE names the
# top (bert unless set, bert_x16 for the derivative).
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set corner $::env(CORNER)
set mode $::env(MODE)
set lane_dir $::env(SIGNOFF_DIR)/$::env(LANE_RUN)
set top_dir $::env(SIGNOFF_DIR)/$::env(TOP_RUN)

# LIBRARIES
set cell_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set sram_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
# The layout flow's own copies of the libraries come first, as the levels were built with them.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
read_liberty $platform/sg13g2_stdcell_$cell_corner.lib
foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
    set lib $platform/${macro}_$sram_corner.lib
    if {![file exists $lib]} {
        set lib $kit/sg13g2_sram/lib/${macro}_$sram_corner.lib
    }
    read_liberty $lib
}

# NETLISTS
# The lane's routed netlist defines the module that the top instantiates once for each lane.
set top_module [expr {[info exists ::env(TOP_MODULE)] ? $::env(TOP_MODULE) : "bert"}]
read_verilog $lane_dir/layout/final.v
read_verilog $top_dir/layout/final.v
link_design $top_module

# PARASITICS
set spef_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
read_spef $top_dir/parasitics/$spef_corner.spef
foreach lane [get_cells -filter "ref_name == lane" *] {
    read_spef -path [get_full_name $lane] $lane_dir/parasitics/$spef_corner.spef
}

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc constraints/bert/$mode.sdc
set_propagated_clock [all_clocks]

# The constraints set port loads after the parasitics were read, which the timer only takes in
# once the parasitics are read again.
read_spef $top_dir/parasitics/$spef_corner.spef
foreach lane [get_cells -filter "ref_name == lane" *] {
    read_spef -path [get_full_name $lane] $lane_dir/parasitics/$spef_corner.spef
}

# ENDPOINTS WITHOUT A CLOCK
# Unconstrained endpoints, and those on clocks that the mode holds by a clock gate, counted apart
# (scripts/unconstrained.tcl), as the hand-off read-back counts them.
source tools/sta_compat.tcl
source scripts/unconstrained.tcl
set endpoints [endpoint_figures]

set report [open $::env(REPORT) w]
puts $report "mode $mode corner $corner stage flat"
puts $report "setup_wns [sta::worst_slack -max]"
puts $report "setup_tns [sta::total_negative_slack -max]"
puts $report "hold_wns [sta::worst_slack -min]"
puts $report "hold_tns [sta::total_negative_slack -min]"
put_endpoint_figures $report $endpoints

# SRAM PATHS
proc worst_through {pins} {
    set worst 1e30
    foreach path [find_timing_paths -through $pins -path_delay max -group_path_count 1] {
        set worst [expr { min($worst, [get_property $path slack]) }]
    }
    return $worst
}
set srams [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"]
puts $report "srams [llength $srams]"
puts $report "sram_output_wns [worst_through [get_pins -of_objects $srams -filter "direction == output"]]"
puts $report "sram_input_wns [worst_through [get_pins -of_objects $srams -filter "direction == input && name !~ *CLK"]]"

# CLOCK GATE ENABLES
# A gate's clock comes ahead of its registers by the subtree below it, so its enable has that much
# less of the cycle.
proc worst_to {pins delay} {
    set worst 1e30
    foreach path [find_timing_paths -to $pins -path_delay $delay -group_path_count 1] {
        set worst [expr { min($worst, [get_property $path slack]) }]
    }
    return $worst
}
set gates [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]
set gate_enables [get_pins -of_objects $gates -filter "lib_pin_name == GATE"]
puts $report "gates [llength $gates]"
puts $report "gate_setup_wns [worst_to $gate_enables max]"
puts $report "gate_hold_wns [worst_to $gate_enables min]"

# CLOCK ARRIVALS
# Late and early arrival at every register's clock pin, by level: the top and each lane.
proc level_of {name} {
    if {[regexp {^(u_lane[0-9]+)/} $name -> lane]} {
        return $lane
    }
    return top
}
set arrivals [dict create]
foreach pin [all_registers -clock_pins] {
    set level [level_of [get_full_name $pin]]
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {$late eq "" || $early eq ""} {
        continue
    }
    dict lappend arrivals $level [list $late $early]
}
foreach level [lsort [dict keys $arrivals]] {
    set values [dict get $arrivals $level]
    foreach kind {late early} index {0 1} {
        set list [lmap value $values {lindex $value $index}]
        set sum 0.0
        foreach value $list {
            set sum [expr {$sum + $value}]
        }
        set mean [expr {$sum / [llength $list]}]
        puts $report [format "arrival %s %s count %d mean %.3f min %.3f max %.3f" $level $kind \
            [llength $list] $mean [tcl::mathfunc::min {*}$list] [tcl::mathfunc::max {*}$list]]
    }
}

# The forwarded control clock at its pin, against which the control port's budgets count
set forwarded [get_ports ctrl_clk]
puts $report [format "clock_port ctrl_clk late %.3f early %.3f" \
    [get_property $forwarded arrival_max_rise] [get_property $forwarded arrival_min_rise]]

# VIOLATORS BY CLASS
# Every endpoint with negative slack, classed by where its worst path starts and ends.
proc path_class {start end} {
    if {[string match */GATE $end] && [get_property [get_cells -of_objects [sta::find_pin $end]] ref_name] eq "sg13g2_slgcp_1"} {
        return clock_gates
    }
    set start_level [level_of $start]
    set end_level [level_of $end]
    if {[string first / $start] < 0} {
        return input_ports
    }
    if {[string first / $end] < 0} {
        return output_ports
    }
    if {$start_level eq "top" && $end_level eq "top"} {
        return inside_top
    }
    if {$start_level eq "top"} {
        return top_to_lane
    }
    if {$end_level eq "top"} {
        return lane_to_top
    }
    if {$start_level eq $end_level} {
        return inside_lane
    }
    return lane_to_lane
}
set classes {inside_lane top_to_lane lane_to_top inside_top lane_to_lane input_ports output_ports clock_gates}
foreach check {setup hold} delay {max min} {
    set count [dict create]
    set worst [dict create]
    foreach class $classes {
        dict set count $class 0
        dict set worst $class 0.0
    }
    set lines {}
    foreach path [find_timing_paths -path_delay $delay -slack_max 0.0 -group_path_count 1000000 \
            -endpoint_path_count 1 -sort_by_slack] {
        set slack [get_property $path slack]
        set start [get_full_name [get_property $path startpoint]]
        set end [get_full_name [get_property $path endpoint]]
        set class [path_class $start $end]
        dict incr count $class
        dict set worst $class [expr {min([dict get $worst $class], $slack)}]
        lappend lines [format "violator %s %s %.3f %s %s" $check $class $slack $start $end]
    }
    foreach class $classes {
        puts $report [format "class %s %s count %d worst %.3f" $check $class \
            [dict get $count $class] [dict get $worst $class]]
    }
    puts $report [join $lines \n]
}
# WORST SLACK BY CLASS
# The worst endpoint of each class, met or not, among those within the window below; a class
# with none there is given as above it.
foreach check {setup hold} delay {max min} window {1.0 0.3} {
    set worst [dict create]
    foreach path [find_timing_paths -path_delay $delay -slack_max $window -group_path_count 1000000 \
            -endpoint_path_count 1 -sort_by_slack] {
        set class [path_class [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
        if {![dict exists $worst $class]} {
            dict set worst $class [get_property $path slack]
        }
    }
    foreach class $classes {
        if {[dict exists $worst $class]} {
            puts $report [format "class_worst %s %s %.3f" $check $class [dict get $worst $class]]
        } else {
            puts $report [format "class_worst %s %s above %.3f" $check $class $window]
        }
    }
}
close $report
report_checks -path_delay max -group_path_count 5 -format end >> $::env(REPORT)
report_checks -path_delay max -digits 3 >> $::env(REPORT)
report_checks -path_delay min -digits 3 >> $::env(REPORT)
