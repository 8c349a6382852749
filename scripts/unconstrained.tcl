# UNCONSTRAINED ENDPOINTS AND HELD CLOCKS
# A mode's case analysis can hold a clock gate's enable and its test enable at 0: in the memory BIST
# mode, the BIST select (bist_active = 1) and scan_en = 0 hold the gates of the function units that
# BIST stops. Such a gate passes no edge, its registers do not clock in that mode, and the timer
# leaves their data pins without a clock (held_clock), as it leaves the pins whose data come only
# from such registers or from constant inputs (held_data). Spare cells (instances spare_*) have their
# inputs on ties, so a spare flop's data, scan and reset pins have no arrival in any mode (spare).
# Every other endpoint without a clock is unconstrained. Callers source the layout tool's names of the
# timer commands first (tools/sta_compat.tcl).

# held_clock_gate names the gate that holds the clock of the register that owns a pin, or "" where
# none does: the register's clock pin is constant in the mode, and its tree leads back through cells
# of one input to a kit clock gate whose output is constant while its clock input carries a clock.
proc held_clock_gate {name} {
    set pin [sta::find_pin $name]
    if {$pin eq ""} {
        return ""
    }
    set clock_pins [get_pins -of_objects [get_cells -of_objects $pin] -filter "is_register_clock == 1"]
    if {[llength $clock_pins] != 1} {
        return ""
    }
    set pin [lindex $clock_pins 0]
    for {set depth 0} {$depth < 64} {incr depth} {
        if {[sta::pin_sim_logic_value $pin] eq "X"} {
            return ""
        }
        set drivers [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
        if {[llength $drivers] != 1} {
            return ""
        }
        set driver [lindex $drivers 0]
        set cell [get_cells -of_objects $driver]
        if {[get_property $cell ref_name] eq "sg13g2_slgcp_1"} {
            set clock_in [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]
            if {[get_property $driver lib_pin_name] ne "GCLK" || [sta::pin_sim_logic_value $driver] eq "X"
                    || [llength [get_property $clock_in clocks]] == 0} {
                return ""
            }
            return [get_full_name $cell]
        }
        set inputs [get_pins -of_objects $cell -filter "direction == input"]
        if {[llength $inputs] != 1} {
            return ""
        }
        set pin [lindex $inputs 0]
    }
    return ""
}

# held_data tells whether every startpoint behind a pin is the clock pin of a register on a held
# clock or an input port that the mode holds constant.
proc held_data {name} {
    set pin [sta::find_pin $name]
    if {$pin eq ""} {
        return 0
    }
    set starts [all_fanin -to $pin -startpoints_only -flat]
    if {[llength $starts] == 0} {
        return 0
    }
    foreach start $starts {
        if {[get_property $start is_port]} {
            if {[sta::pin_sim_logic_value $start] eq "X"} {
                return 0
            }
        } elseif {[held_clock_gate [get_full_name $start]] eq ""} {
            return 0
        }
    }
    return 1
}

# SPARE CELLS
proc spare_cell {cell} {
    return [string match spare_* [lindex [split [get_full_name $cell] /] end]]
}

# spare_endpoint tells whether a pin is on a spare cell, or every source behind it is a spare cell: the
# startpoints, or where there are none, the cells without inputs (ties) in its fan-in.
proc spare_endpoint {name} {
    set pin [sta::find_pin $name]
    if {$pin eq ""} {
        return 0
    }
    if {[spare_cell [get_cells -of_objects $pin]]} {
        return 1
    }
    set sources [all_fanin -to $pin -startpoints_only -flat]
    if {[llength $sources] == 0} {
        foreach fanin [all_fanin -to $pin -flat] {
            if {[get_property $fanin is_port] || [get_property $fanin direction] ne "output"} {
                continue
            }
            set cell [get_cells -of_objects $fanin]
            if {[llength [get_pins -of_objects $cell -filter "direction == input"]] == 0} {
                lappend sources $fanin
            }
        }
    }
    if {[llength $sources] == 0} {
        return 0
    }
    foreach source $sources {
        if {[get_property $source is_port] || ![spare_cell [get_cells -of_objects $source]]} {
            return 0
        }
    }
    return 1
}

proc spare_cell_count {} {
    set count 0
    foreach cell [get_cells -hierarchical *] {
        incr count [spare_cell $cell]
    }
    return $count
}

# endpoint_figures: the timer's unconstrained endpoints, less the forwarded clocks' source ports,
# split as above. Returns a dict: unconstrained (names), held_clock, held_data, held_gates (counts),
# spare (names), spare_cells (count of the design's spare cells), clock_sources (names). An unread line
# of the timer's report is an error.
proc endpoint_figures {} {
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
    set figures [dict create unconstrained {} held_clock 0 held_data 0 held_gates 0 spare {} \
        spare_cells [spare_cell_count] clock_sources {}]
    set gates [dict create]
    foreach name $listed {
        if {$name in $sources} {
            dict lappend figures clock_sources $name
            continue
        }
        if {[dict get $figures spare_cells] && [spare_endpoint $name]} {
            dict lappend figures spare $name
            continue
        }
        set gate [held_clock_gate $name]
        if {$gate ne ""} {
            dict incr figures held_clock
            dict set gates $gate 1
        } elseif {[held_data $name]} {
            dict incr figures held_data
        } else {
            dict lappend figures unconstrained $name
        }
    }
    dict set figures held_gates [dict size $gates]
    return $figures
}

# put_endpoint_figures writes the figures as report lines.
proc put_endpoint_figures {channel figures} {
    set names [dict get $figures unconstrained]
    puts $channel "unconstrained [llength $names] [lrange $names 0 19]"
    foreach key {held_clock held_data held_gates} {
        puts $channel "$key [dict get $figures $key]"
    }
    set spares [dict get $figures spare]
    puts $channel "spare [llength $spares] [lrange $spares 0 19]"
    puts $channel "spare_cells [dict get $figures spare_cells]"
    set sources [dict get $figures clock_sources]
    puts $channel "clock_sources_left_out [llength $sources] $sources"
}
