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


# SPREAD GROUPS
# Synthesis gives registers that share an enable one gate, wherever they
# stand: in the top one gate clocked request bits of all four lane ports,
# 1.9 mm apart, and its buffer could not keep the clock slew. Such a group
# is cut in halves along its longer side until each part spans no more
# than the given length, and every part but the first gets a copy of the
# gate at its centre.
proc register_clusters { pins max_span } {
  set xs [lmap pin $pins { lindex [[$pin getInst] getLocation] 0 }]
  set ys [lmap pin $pins { lindex [[$pin getInst] getLocation] 1 }]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set dx [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] }]
  set dy [expr { [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
  if { [llength $pins] < 2 || max($dx, $dy) <= $max_span * $dbu } {
    return [list $pins]
  }
  set axis [expr { $dx >= $dy ? 0 : 1 }]
  set sorted [lsort -integer -command [list apply {{axis a b} {
    expr { [lindex [[$a getInst] getLocation] $axis] - [lindex [[$b getInst] getLocation] $axis] }
  }} $axis] $pins]
  set half [expr { [llength $sorted] / 2 }]
  return [concat [register_clusters [lrange $sorted 0 [expr { $half - 1 }]] $max_span] \
    [register_clusters [lrange $sorted $half end] $max_span]]
}

proc split_spread_gates { max_span } {
  set block [ord::get_db_block]
  set copies 0
  foreach gate [inferred_clock_gates] {
    set output [[$gate findITerm GCLK] getNet]
    set pins {}
    foreach iterm [$output getITerms] {
      if { [[$iterm getMTerm] getName] eq "CLK" && [[[$iterm getInst] getMaster] getType] eq "CORE" } {
        lappend pins $iterm
      }
    }
    set clusters [register_clusters $pins $max_span]
    set index 0
    foreach cluster [lrange $clusters 1 end] {
      incr index
      set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_part$index"]
      foreach pin {CLK GATE SCE} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block "[$output getName]_part$index"]
      $net setSigType CLOCK
      [$copy findITerm GCLK] connect $net
      set x 0
      set y 0
      foreach iterm $cluster {
        lassign [[$iterm getInst] getLocation] px py
        set x [expr { $x + $px }]
        set y [expr { $y + $py }]
        $iterm disconnect
        $iterm connect $net
      }
      $copy setLocation [expr { $x / [llength $cluster] }] [expr { $y / [llength $cluster] }]
      $copy setPlacementStatus PLACED
      incr copies
    }
  }
  utl::info FLW 975 "Copied $copies clock gates for registers more than $max_span um from the rest of their group."
  return $copies
}
