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

set clk_port [$block findBTerm clk]
set root_net [$clk_port getNet]
set lanes {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "lane" } {
    lappend lanes $inst
  }
}
set lanes [lsort -command { apply { { a b } { string compare [$a getName] [$b getName] } } } $lanes]
if { [llength $lanes] != 2 } {
  utl::error FLW 974 "Expected two lanes on clk, found [llength $lanes]."
}
set lane1 [[lindex $lanes 1] getBBox]

# CLOCK TRUNK
# As on the 32-bit block: clk enters at the west edge in the channel above
# lane 1, and eight buffers along that channel carry it to a tap in the
# spine, which every branch shares.
set pin_box [[lindex [$clk_port getBPins] 0] getBBox]
set tap_x [expr { [$lane1 xMax] + [ord::microns_to_dbu 12.0] }]
set tap_y [expr { ([$pin_box yMin] + [$pin_box yMax]) / 2 }]
set first_x [expr { [[$block getCoreArea] xMin] + [ord::microns_to_dbu 2.0] }]
set stages 8
set points {}
for { set stage 0 } { $stage < $stages } { incr stage } {
  lappend points [list [expr { $first_x + ($tap_x - $first_x) * $stage / ($stages - 1) }] $tap_y]
}
set tap [clock_net clk_tap]
buffer_chain clk_trunk $root_net $tap sg13g2_buf_16 $points

# LANE BRANCHES
# The 32-bit block's south half of its H-tree: from the tap a buffer
# halfway down the spine and one level with the middle of the two lanes'
# clk pins, then one at each pin, so that each lane sees about 1,040 um of
# wire and three buffers, as every lane of the 32-bit block does.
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
set pair_y [expr { ([lindex $pin_ys 0] + [lindex $pin_ys 1]) / 2 }]
set pair [clock_net clk_south_pair]
buffer_chain clk_south $tap $pair sg13g2_buf_16 \
  [list [list $branch_x [expr { ($tap_y + $pair_y) / 2 }]] [list $branch_x $pair_y]]
foreach lane $lanes pin $lane_pins pin_y $pin_ys {
  set branch [clock_net "[$lane getName]_clk"]
  $pin connect $branch
  buffer_chain "[$lane getName]_clk_branch" $pair $branch sg13g2_buf_8 [list [list $branch_x $pin_y]]
}

# CONTROL CLOCK GATE
# Port buffering leaves the gate's output on a net of a made-up name, so it
# is named here for CTS_ARGS.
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
# The rest of clk hangs on a root with the lanes' length of wire, and the
# tree is built below it. The band leaves no room north of the tap for the
# 32-bit block's root, so it runs down the spine and back, and the tree
# starts at the tap, between the band and the spine. The band's registers
# lie much nearer the tap than on the 32-bit block, so their tree is
# shallower: with one buffer on the way back, as there, the lanes' registers
# came 0.18 to 0.25 ns after the top's at the slow corner. With three, flat
# timing still had them 0.04 ns after the top's at every corner, and the
# control port's outputs, which count from the mean of all registers,
# missed hold in shift by 8 ps. Four buffers make up for it on that netlist,
# and post_cts.tcl balances what another netlist's tree leaves.
set registers [clock_net clk_registers]
foreach iterm [$root_net getITerms] {
  if { [[$iterm getInst] getName] ne "clk_trunk_buffer_0" } {
    $iterm disconnect
    $iterm connect $registers
  }
}
set lane_path [expr { $tap_y - [lindex $pin_ys 0] }]
set root_turn [clock_net clk_registers_turn]
buffer_chain clk_registers_root $tap $root_turn sg13g2_buf_16 \
  [list [list $tap_x [expr { $tap_y - $lane_path / 4 }]] [list $tap_x [expr { $tap_y - $lane_path / 2 }]]]
set return_y [expr { $tap_y + 2 * $row_height }]
buffer_chain clk_registers_return $root_turn $registers sg13g2_buf_8 \
  [lrepeat 4 [list $tap_x $return_y]]
utl::info FLW 971 "Clock trunk of $stages buffers to the spine, two lane branches and the register tree's root."

# INFERRED CLOCK GATES
source [file join [file dirname [info script]] .. common clock_gates.tcl]
if { [llength [inferred_clock_gates]] } {
  split_spread_gates 300
  buffer_gated_clocks sg13g2_buf_4
}
