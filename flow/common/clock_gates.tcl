# INFERRED GATES
proc inferred_clock_gates { } {
  set gates {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] eq "sg13g2_slgcp_1" && [string match clockgate* [$inst getName]] } {
      lappend gates $inst
    }
  }
  return $gates
}

# GATED TREES
# The tree builder leaves a clock gate of a few registers with no tree of
# its own, which the sign-off's clock check refuses, and the kit's gate has
# a single drive strength. Such a gate gets one clock buffer beside it that
# drives its registers.
proc buffer_gated_clocks { buffer } {
  set block [ord::get_db_block]
  set gates [inferred_clock_gates]
  set count 0
  foreach gate $gates {
    set net [[$gate findITerm GCLK] getNet]
    set registers 0
    foreach iterm [$net getITerms] {
      if { [[$iterm getMTerm] getName] eq "CLK" && [[[$iterm getInst] getMaster] getType] eq "CORE" } {
        incr registers
      }
    }
    if { !$registers } {
      continue
    }
    lassign [$gate getLocation] x y
    set dbu [$block getDbUnitsPerMicron]
    insert_buffer -net [$net getName] -buffer_cell $buffer \
      -location [list [expr { double($x) / $dbu }] [expr { double($y) / $dbu }]] \
      -buffer_name clkbuf_gate -net_name clknet_gate
    incr count
  }
  utl::info FLW 967 "Buffered the gated trees of $count of [llength $gates] clock gates."
  return $count
}

