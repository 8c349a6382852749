# Stand-alone constraints of one mode, with every port reference resolved on the routed top and lanes.
# Environment: MODE, CORNERS (one corner, or "slow fast" for one file at both), SDC, OUTPUT, FIGURES,
# COMMIT, TOLERANCE_PS, READ_BACK_TOLERANCE_PS, ARRIVAL_PROCS, and the design inputs of flat_design.tcl;
# SPEED_GRADE, where set, reaches the constraints and is named in the output.
# Exit status 3: no register pin is close enough to the mean arrival at every corner.
set mode $::env(MODE)
set source_sdc $::env(SDC)
set procs [file normalize $::env(ARRIVAL_PROCS)]

if {[catch {

source [file join [file dirname [info script]] flat_design.tcl]
read_parasitics

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc $source_sdc
set_propagated_clock [all_clocks]

# The constraints set port loads after the parasitics were read, which the timer only takes in once
# the parasitics are read again.
read_parasitics

# RECORDING
# Every command that the bare interpreter does not know is an SDC command: object queries return a
# handle, which is written back as the query, and the rest is recorded with its place in the source.
set records {}
set queries {}
set references {}

proc handle_query {words} {
    set id "@query[dict size $::queries]@"
    dict set ::queries $id $words
    return $id
}

proc record {frame args} {
    set command [lindex $args 0]
    if {[regexp {^(get_|all_|current_design$)} $command]} {
        return [handle_query $args]
    }
    if {[dict get $frame type] ne "source"} {
        error "$command is not called from a constraints file, so its comments can't be found"
    }
    lappend ::records [list command [dict get $frame file] [dict get $frame line] [dict get $frame cmd] $args]
    return ""
}

proc reference {frame clock} {
    set id "@reference:$clock@"
    dict set ::references $clock {}
    lappend ::records [list reference [dict get $frame file] [dict get $frame line] "" [list $clock]]
    return [list -clock $clock -reference_pin $id]
}

set recorder [interp create]
interp alias $recorder ::record {} record
interp alias $recorder ::reference {} reference
$recorder eval [list set procs $procs]
$recorder eval {
    proc unknown {args} {
        ::record [info frame -1] {*}$args
    }
    proc at_mean_arrival {clock} {
        ::reference [info frame -1] $clock
    }
    proc mean_clock_arrival {args} {
        error "mean_clock_arrival gives a number for one corner; use at_mean_arrival"
    }
    rename source ::tcl_source
    proc source {args} {
        if {[file normalize [lindex $args end]] eq $::procs} {
            return
        }
        uplevel 1 [list ::tcl_source {*}$args]
    }
}
$recorder eval [list source $source_sdc]

# REFERENCES
# The choice of at_mean_arrival is taken again with the parasitics in place, for every corner of the session.
proc arrival {pin clock corner} {
    set scene [expr {[llength $::corners] > 1 ? [list -scene $corner] : {}}]
    with_output_to_variable text { report_arrival {*}$scene -digits 6 $pin }
    if {![regexp "\\($clock \\^\\) r (\[-0-9.]+):(\[-0-9.]+)" $text -> early late]} {
        error "no rising arrival of $clock at [get_full_name $pin]: $text"
    }
    return [expr {($early + $late) / 2}]
}

# An offset of the reference moves every failing port path by as much, so the read-back's total
# negative slack moves by up to the offset times the failing endpoints, and the bound tightens with them.
set failing [expr {[sta::endpoint_violation_count max] + [sta::endpoint_violation_count min]}]
set tolerance [expr {min($::env(TOLERANCE_PS), double($::env(READ_BACK_TOLERANCE_PS)) / max($failing, 1)) * 1e-3}]

set figures [open $::env(FIGURES) a]
set status 0
foreach clock [dict keys $references] {
    set words [at_mean_arrival $clock]
    set at [lsearch -exact $words -reference_pin]
    if {$at < 0} {
        error "at_mean_arrival $clock gave '$words', with no reference pin"
    }
    set pin [lindex $words $at+1]
    set name [get_full_name $pin]
    if {[regexp {[\\{}\s]} $name]} {
        error "the reference pin '$name' can't be written as a pattern"
    }
    set lines [list [format "  %-6s %10s %10s %10s" corner mean_ns pin_ns offset_ps]]
    foreach corner $corners {
        set mean [mean_clock_arrival $clock {*}[expr {[llength $corners] > 1 ? $corner : ""}]]
        set time [arrival $pin $clock $corner]
        set offset [expr {$time - $mean}]
        lappend lines [format "  %-6s %10.4f %10.4f %+10.1f" $corner $mean $time [expr {$offset * 1e3}]]
        puts $figures [format "mode %s session %s clock %s corner %s pin %s mean_ns %.6f pin_ns %.6f offset_ps %+.2f" \
            $mode [join $corners +] $clock $corner $name $mean $time [expr {$offset * 1e3}]]
        if {[llength $corners] > 1 && abs($offset) > $tolerance} {
            set status 3
        }
    }
    dict set references $clock [list $name $lines]
}
puts $figures [format "mode %s session %s failing_endpoints %d tolerance_ps %.2f %s" $mode [join $corners +] \
    $failing [expr {$tolerance * 1e3}] [expr {$status ? "no" : "yes"}]]
close $figures
if {$status} {
    puts [format "no clock pin is within %.2f ps of the mean arrival at each of the corners %s" [expr {$tolerance * 1e3}] $corners]
    exit $status
}

# WRITING
proc file_lines {file} {
    if {![info exists ::source_lines($file)]} {
        set channel [open $file]
        set ::source_lines($file) [split [read $channel] "\n"]
        close $channel
    }
    return $::source_lines($file)
}

# {paragraph comment_lines}: the comments above a command that belong to its block or to an enclosing
# one, back to the blank line that starts its paragraph; those of a sibling branch are skipped.
proc comments_above {file line} {
    set lines [file_lines $file]
    set depth 0
    set found {}
    for {set number [expr {$line - 1}]} {$number >= 1} {incr number -1} {
        set text [string trim [lindex $lines $number-1]]
        if {$text eq ""} {
            if {$depth == 0} {
                break
            }
        } elseif {[string index $text 0] eq "#"} {
            if {$depth == 0} {
                set found [linsert $found 0 $number]
            }
        } else {
            if {[string index $text end] eq "\{"} {
                set depth [expr {max($depth - 1, 0)}]
            }
            if {[string index $text 0] eq "\}"} {
                incr depth
            }
        }
    }
    return [list "$file:$number" $found]
}

proc pattern_list {patterns} {
    if {[llength $patterns] == 1} {
        return [list [lindex $patterns 0]]
    }
    set text "\{"
    set width 1
    foreach pattern $patterns {
        if {$width > 1 && $width + [string length $pattern] > 90} {
            append text "\n    "
            set width 4
        } elseif {$width > 1} {
            append text " "
            incr width
        }
        append text $pattern
        incr width [string length $pattern]
    }
    return "$text\}"
}

# A word that holds handles is written as one query: handles of the same plain query are merged.
proc word_text {word} {
    if {![string match *@* $word]} {
        return [list $word]
    }
    set handles [split [string trim $word]]
    set handles [lsearch -all -inline -not -exact $handles ""]
    set commands {}
    set patterns {}
    foreach handle $handles {
        if {[regexp {^@reference:(.+)@$} $handle -> clock]} {
            set name [lindex [dict get $::references $clock] 0]
            return "\[get_pins [list [string map {\[ \\\[ \] \\\]} $name]]\]"
        }
        if {![dict exists $::queries $handle]} {
            error "can't write the word '$word'"
        }
        set words [dict get $::queries $handle]
        if {[llength $handles] == 1} {
            foreach argument [lrange $words 1 end] {
                lappend patterns {*}$argument
            }
            if {![string match -* [lindex $words 1]]} {
                return "\[[lindex $words 0][expr {[llength $patterns] ? " [pattern_list $patterns]" : ""}]\]"
            }
            return "\[[join [lmap part $words { list $part }]]\]"
        }
        if {[llength $words] != 2 || [string match -* [lindex $words 1]]} {
            error "can't merge the query '$words' with others in '$word'"
        }
        dict set commands [lindex $words 0] 1
        lappend patterns {*}[lindex $words 1]
    }
    if {[dict size $commands] != 1} {
        error "can't merge queries of [dict keys $commands]"
    }
    return "\[[dict keys $commands] [pattern_list $patterns]\]"
}

# A long command puts its objects on a line of their own.
proc wrap {words} {
    set head [join [lrange $words 0 end-1]]
    set objects [lindex $words end]
    if {[string length $head] + [string length [lindex [split $objects "\n"] 0]] > 110} {
        return "$head \\\n    $objects"
    }
    return "$head $objects"
}

set output [open $::env(OUTPUT) w]
set corner_text [expr {[llength $corners] > 1 ? "the [join $corners { and }] corners" : "the $corners corner"}]
set lane_text [dict get {2 two 4 four} $lane_count]
puts $output "# Constraints of $top_module in mode $mode at $corner_text, for the routed top with its $lane_text routed lanes."
puts $output "# Generated by handoff/write_sdc.tcl from $source_sdc (commit $::env(COMMIT)). Edit the source, not this file."
# A speed grade other than the default one is named, since the source's periods depend on it.
if {[info exists ::env(SPEED_GRADE)]} {
    puts $output "# Speed grade $::env(SPEED_GRADE) MT/s: the source was read with SPEED_GRADE=$::env(SPEED_GRADE)."
}

# The clocks are propagated once the last of them is made, as in the sign-off sessions.
set after_clocks 0
for {set index 0} {$index < [llength $records]} {incr index} {
    set item [lindex $records $index]
    if {[lindex $item 0] eq "command" && [string match create_*clock [lindex $item 4 0]]} {
        set after_clocks [expr {$index + 1}]
    }
}
set records [linsert $records $after_clocks [list propagated]]

set paragraph ""
set printed {}
foreach item $records {
    lassign $item kind file line text words
    if {$kind eq "propagated"} {
        puts $output "\n# The routed clock trees are timed as built."
        puts $output "set_propagated_clock \[all_clocks\]"
        set paragraph ""
        continue
    }
    lassign [comments_above $file $line] start comments
    if {$start ne $paragraph} {
        puts $output ""
        set paragraph $start
    }
    foreach number $comments {
        if {"$file:$number" ni $printed} {
            lappend printed "$file:$number"
            puts $output [string trim [lindex [file_lines $file] $number-1]]
        }
    }
    if {$kind eq "reference"} {
        lassign [dict get $references $words] name figures
        puts $output "# Port budgets count from the mean arrival of $words at the registers. The reference pin below is"
        puts $output "# the register clock pin nearest that mean (arrivals in ns, offset in ps):"
        foreach figure $figures {
            puts $output "# $figure"
        }
        continue
    }
    set command [wrap [lmap word $words { word_text $word }]]
    set end_line [expr {$line + [llength [split $text "\n"]] - 1}]
    if {[regexp {;\s*(#.*)$} [lindex [file_lines $file] $end_line-1] -> trailing]} {
        append command " ;$trailing"
    }
    puts $output $command
}
close $output

} error]} {
    puts "ERROR: $error"
    puts $::errorInfo
    exit 1
}
