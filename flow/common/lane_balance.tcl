# REGISTERS AGAINST THE LANES
# The lanes' registers sit LANE_CLOCK_INSERTION behind their clk pin, which the tree builder cannot
# see. The top's register tree comes out deeper or shallower with the netlist (0.29 ns apart at the
# slow corner between two syntheses of the derivative's top), and the port budgets count from the
# mean arrival of every register, which the lanes' registers dominate. A top that is late misses
# hold at the control port's inputs, and one that is early at its outputs, which have less room
# (the derivative 14 ps short with its top 0.05 ns early, the grade's top 18 ps short at phy_ca
# with its top 0.19 ns early, both in flat timing). After the tree, buffers go onto every lane
# branch while the top's registers are later than the lanes' by more than a buffer, then onto the
# registers' return while they are earlier, so the top ends level with the lanes or up to one
# buffer later.
proc mean_arrival { pins } {
  set sum 0.0
  foreach pin $pins {
    set sum [expr { $sum + [get_property $pin arrival_max_rise] }]
  }
  return [expr { $sum / [llength $pins] }]
}

proc x16_clock_net { name } {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

# A buffer between a sink pin and its net, at the given place
proc buffer_before { iterm name master x y } {
  set block [ord::get_db_block]
  set net [$iterm getNet]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set output [x16_clock_net "${name}_out"]
  $iterm disconnect
  $iterm connect $output
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $output
}

proc register_lane_gap { lanes insertion } {
  estimate_parasitics -placement
  set registers [all_registers -clock_pins -clock [get_clocks clk_core]]
  set lane_pins [lmap lane $lanes { get_pins [$lane getName]/clk }]
  return [expr { [mean_arrival $registers] - [mean_arrival $lane_pins] - $insertion }]
}

set block [ord::get_db_block]
set_propagated_clock [all_clocks]
set insertion $::env(LANE_CLOCK_INSERTION)
set step $::env(CLOCK_BALANCE_STEP)
set lanes {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "lane" } {
    lappend lanes $inst
  }
}
set gap [register_lane_gap $lanes $insertion]
utl::info FLW 985 "Top registers [format %+.3f $gap] ns against the lanes' after the tree."
set added 0
while { $gap > $step && $added < 12 } {
  foreach lane $lanes {
    set pin [$lane findITerm clk]
    set driver [[[$pin getNet] getFirstOutput] getInst]
    lassign [$driver getLocation] x y
    buffer_before $pin "[$lane getName]_clk_balance_buffer_$added" sg13g2_buf_8 $x $y
  }
  incr added
  set gap [register_lane_gap $lanes $insertion]
}
while { $gap < 0 && $added < 12 } {
  set first [[$block findInst clk_registers_return_buffer_0] findITerm A]
  lassign [[$first getInst] getLocation] x y
  buffer_before $first "clk_registers_balance_buffer_$added" sg13g2_buf_8 $x $y
  incr added
  set gap [register_lane_gap $lanes $insertion]
}
utl::info FLW 986 "Top registers [format %+.3f $gap] ns against the lanes' after $added balance buffers."
