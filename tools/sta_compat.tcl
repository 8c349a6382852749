# Timer commands under OpenROAD's names, for the timing scripts outside this folder that the
# layout tool runs (read-back of the hand-off constraints, flat timing). The layout tool names the
# fan-in walk get_fanin, with the same options (-to, -flat, -startpoints_only).
if {[info commands all_fanin] eq ""} {
    if {[info commands get_fanin] eq ""} {
        error "the timer has neither all_fanin nor get_fanin"
    }
    proc all_fanin {args} {
        return [get_fanin {*}$args]
    }
}
