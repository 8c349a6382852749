# Without propagated clocks the trees are ideal, and the slacks move away from flat timing.
# expect: ns flat
/^set_propagated_clock/d
