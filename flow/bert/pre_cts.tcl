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
# Each lane's clk pin, in the middle of its east edge, gets a branch of its
# own up or down the spine. Every branch has two buffers, so the lanes are
# clocked alike, and the register tree's root below has two as well. The
# lanes' registers then come within 0.15 ns of the top's, with the lane's
# insertion delay of about 0.97 ns at the slow corner. With four buffers a
# branch and one at the root they came 0.4 ns late.
set branch_stages 2
set root_stages 2
set branch_x [expr { $tap_x + [ord::microns_to_dbu 6.0] }]
set lane_pins {}
foreach lane $lanes {
  set pin [$lane findITerm clk]
  lappend lane_pins $pin
  $pin disconnect
}
foreach lane $lanes pin $lane_pins {
  set box [$pin getBBox]
  set pin_y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  set points {}
  for { set stage 1 } { $stage <= $branch_stages } { incr stage } {
    lappend points [list $branch_x [expr { $tap_y + ($pin_y - $tap_y) * $stage / $branch_stages }]]
  }
  set branch [clock_net "[$lane getName]_clk"]
  $pin connect $branch
  buffer_chain "[$lane getName]_clk_branch" $tap $branch sg13g2_buf_8 $points
}

# CONTROL CLOCK GATE
# Port buffering leaves the gate's output on a net of a made-up name, so it
# is named here for CTS_ARGS.
set gates {}
foreach iterm [$root_net getITerms] {
  if { [[[$iterm getInst] getMaster] getName] eq "sg13g2_slgcp_1" } {
    lappend gates [$iterm getInst]
  }
}
if { [llength $gates] != 1 } {
  utl::error FLW 972 "Expected one clock gate on clk, found [llength $gates]."
}
[[[lindex $gates 0] findITerm GCLK] getNet] rename clk_ctrl_gated

# TOP REGISTERS
# The rest of clk hangs on one buffer at the tap, and the tree is built
# below it (CTS_ARGS names its net and the control clock gate's output).
set registers [clock_net clk_registers]
foreach iterm [$root_net getITerms] {
  if { [[$iterm getInst] getName] ne "clk_trunk_buffer_0" } {
    $iterm disconnect
    $iterm connect $registers
  }
}
set points {}
for { set stage 1 } { $stage <= $root_stages } { incr stage } {
  lappend points [list $tap_x [expr { $tap_y + $stage * $row_height }]]
}
buffer_chain clk_registers_root $tap $registers sg13g2_buf_16 $points
utl::info FLW 971 "Clock trunk of $stages buffers to the spine, four lane branches and the register tree's root."
