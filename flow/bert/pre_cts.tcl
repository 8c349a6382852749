source [file join [file dirname [info script]] .. common pre_cts.tcl]

set block [ord::get_db_block]
set row_height [ord::microns_to_dbu 3.78]
set site [ord::microns_to_dbu 0.48]
set core_y0 [[$block getCoreArea] yMin]

# Buffers at the sites nearest to the given points, each driving the next,
# from one net to another
proc buffer_chain { name from to master points } {
  upvar 1 block block row_height row_height site site core_y0 core_y0
  set previous $from
  set count [llength $points]
  for { set index 0 } { $index < $count } { incr index } {
    lassign [lindex $points $index] x y
    set y [expr { $core_y0 + $row_height * round(double($y - $core_y0) / $row_height) }]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] "${name}_buffer_$index"]
    $buffer setLocation [expr { $site * ($x / $site) }] $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $previous
    if { $index == $count - 1 } {
      set output $to
    } else {
      set output [clock_net "${name}_$index"]
    }
    [$buffer findITerm X] connect $output
    set previous $output
  }
}

proc clock_net { name } {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

set root_net [[$block findBTerm clk] getNet]
set lanes {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "lane" } {
    lappend lanes $inst
  }
}
set lanes [lsort -command { apply { { a b } { string compare [$a getName] [$b getName] } } } $lanes]
set lane1 [[lindex $lanes 1] getBBox]
set lane2 [[lindex $lanes 2] getBBox]

# CLOCK TRUNK
# clk enters at the west edge in the channel between lanes 1 and 2. Eight
# buffers along that channel carry it to a tap in the spine, which every
# branch shares. Left to itself, the tree builder stopped on some
# placements with CTS-0900, unable to reach the west pin in time for the
# lanes' early clk pins.
set tap_x [expr { [$lane1 xMax] + [ord::microns_to_dbu 12.0] }]
set tap_y [expr { ([$lane1 yMax] + [$lane2 yMin]) / 2 }]
set first_x [expr { [[$block getCoreArea] xMin] + [ord::microns_to_dbu 2.0] }]
set stages 8
set points {}
for { set stage 0 } { $stage < $stages } { incr stage } {
  lappend points [list [expr { $first_x + ($tap_x - $first_x) * $stage / ($stages - 1) }] $tap_y]
}
set tap [clock_net clk_tap]
buffer_chain clk_trunk $root_net $tap sg13g2_buf_16 $points

# LANE BRANCHES
# The lanes' clk pins, in the middle of their east edges, hang on an H-tree
# in the spine: from the tap a buffer halfway and one at each pair's
# boundary, then one at each pin, so that every lane sees 1,040 um of wire
# and three buffers. With one branch a lane the outer lanes came 0.09 ns
# (slow) and 0.04 ns (fast) after the inner ones.
set branch_x [expr { $tap_x + [ord::microns_to_dbu 6.0] }]
set lane_pins {}
set pin_ys {}
foreach lane $lanes {
  set pin [$lane findITerm clk]
  set box [$pin getBBox]
  lappend lane_pins $pin
  lappend pin_ys [expr { ([$box yMin] + [$box yMax]) / 2 }]
  $pin disconnect
}
foreach half {south north} first {0 2} {
  set low_y [lindex $pin_ys $first]
  set high_y [lindex $pin_ys [expr { $first + 1 }]]
  set pair_y [expr { ($low_y + $high_y) / 2 }]
  set pair [clock_net "clk_${half}_pair"]
  buffer_chain "clk_$half" $tap $pair sg13g2_buf_16 \
    [list [list $branch_x [expr { ($tap_y + $pair_y) / 2 }]] [list $branch_x $pair_y]]
  foreach index [list $first [expr { $first + 1 }]] {
    set lane [lindex $lanes $index]
    set branch [clock_net "[$lane getName]_clk"]
    [lindex $lane_pins $index] connect $branch
    buffer_chain "[$lane getName]_clk_branch" $pair $branch sg13g2_buf_8 \
      [list [list $branch_x [lindex $pin_ys $index]]]
  }
}

# CONTROL CLOCK GATE
# Port buffering leaves the gate's output on a net of a made-up name, so it
# is named here for CTS_ARGS.
# The gates that synthesis inferred (clockgate*) are not the control clock's.
set gates {}
foreach iterm [$root_net getITerms] {
  set inst [$iterm getInst]
  if { [[$inst getMaster] getName] eq "sg13g2_slgcp_1" && ![string match clockgate* [$inst getName]] } {
    lappend gates $inst
  }
}
if { [llength $gates] != 1 } {
  utl::error FLW 972 "Expected one control clock gate on clk, found [llength $gates]."
}
[[[lindex $gates 0] findITerm GCLK] getNet] rename clk_ctrl_gated

# TOP REGISTERS
# The rest of clk hangs on a root with the lanes' length of wire, run up the
# spine and back to the tap, and the tree is built below it (CTS_ARGS names
# its net and the control clock gate's output). The tree below the tap and
# the lane's own tree have much the same share of wire, so the top's
# registers and the lanes' then move alike from corner to corner. With the
# root ending 700 um north instead, the top's tree came 0.08 ns shorter.
set registers [clock_net clk_registers]
foreach iterm [$root_net getITerms] {
  if { [[$iterm getInst] getName] ne "clk_trunk_buffer_0" } {
    $iterm disconnect
    $iterm connect $registers
  }
}
set lane_path [expr { [lindex $pin_ys 3] - $tap_y }]
set root_turn [clock_net clk_registers_turn]
buffer_chain clk_registers_root $tap $root_turn sg13g2_buf_16 \
  [list [list $tap_x [expr { $tap_y + $lane_path / 4 }]] [list $tap_x [expr { $tap_y + $lane_path / 2 }]]]
buffer_chain clk_registers_return $root_turn $registers sg13g2_buf_8 \
  [list [list $tap_x [expr { $tap_y + 2 * $row_height }]]]
utl::info FLW 971 "Clock trunk of $stages buffers to the spine, an H-tree to the lanes and the register tree's root."

# INFERRED CLOCK GATES
# The tree is built on named nets, and a net behind a gate gets no tree of
# its own. Each gate gets its buffer before the tree is built, so that the
# tree builder counts the time behind the gate when it balances the tree.
source [file join [file dirname [info script]] .. common clock_gates.tcl]
if { [llength [inferred_clock_gates]] } {
  split_spread_gates 300
  buffer_gated_clocks sg13g2_buf_4
}
