# REGISTERS AGAINST THE LANES
if { [info exists ::env(LANE_CLOCK_INSERTION)] } {
  source [file join [file dirname [info script]] .. common lane_balance.tcl]
}

# CONTROL CLOCK GATE
# The tree builder balances no branch behind a gate, so the control clock
# gate lands on a leaf and its registers come about 0.5 ns after the rest,
# which fails hold at the control port in shift mode. The gate's clock pin
# moves up the tree to the latest net that leaves its registers no later
# than the others. Level with them, hold there still missed by 40 ps.
proc net_arrival { net } {
  set driver [get_pins -of_objects [get_nets [$net getName]] -filter "direction == output"]
  return [get_property $driver arrival_max_rise]
}

set block [ord::get_db_block]
set gated [$block findNet clk_ctrl_gated]
set gate [[$gated getFirstOutput] getInst]
set gate_clock [$gate findITerm CLK]
set gate_arrival [get_property [get_pins [$gate getName]/CLK] arrival_max_rise]
set register_arrivals {}
foreach pin [all_registers -clock_pins -clock [get_clocks clk_ctrl]] {
  lappend register_arrivals [get_property $pin arrival_max_rise]
}
set branch [expr { [tcl::mathop::+ {*}$register_arrivals] / [llength $register_arrivals] - $gate_arrival }]
set target [expr { $gate_arrival - $branch }]

# The latest ancestor net at or before the target with room under the
# fanout limit
set net [$gate_clock getNet]
set best $net
while { [$net getFirstOutput] ne "NULL" } {
  set input ""
  foreach iterm [[[$net getFirstOutput] getInst] getITerms] {
    if { [$iterm isInputSignal] } {
      set input [$iterm getNet]
    }
  }
  if { $input eq "" || [$input getName] eq "clk_tap" } {
    break
  }
  if { [sink_count $input] < 8 } {
    set best $input
    if { [net_arrival $input] <= $target } {
      break
    }
  }
  set net $input
}
$gate_clock disconnect
$gate_clock connect $best
utl::info FLW 973 "Control clock gate moved to [$best getName], [format %.2f [net_arrival $best]] ns for a target of [format %.2f $target] ns (branch [format %.2f $branch] ns)."

source [file join [file dirname [info script]] .. common post_cts.tcl]
