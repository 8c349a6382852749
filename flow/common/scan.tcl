source [file join [file dirname [info script]] ports.tcl]

# Net on a port, made if synthesis left the port unconnected
proc port_net { name } {
  set block [ord::get_db_block]
  set bterm [find_bterm $name]
  if { $bterm eq "NULL" } {
    utl::error FLW 910 "Port $name is missing."
  }
  set net [$bterm getNet]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc pin_net { inst pin } {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# SCAN FLOP SWAP
# Every sg13g2_dfrbp flop becomes the sdfrbp twin of the same drive, under
# its own name. The masters differ in their pins, so each flop is rebuilt.
proc scan_swap_flops { enable_port } {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable_net [port_net $enable_port]
  set flops {}
  foreach inst [$block getInsts] {
    if { [regexp {^sg13g2_dfrbp(q?)_(\d)$} [[$inst getMaster] getName] -> q drive] } {
      lappend flops [list $inst [$db findMaster sg13g2_sdfrbp${q}_$drive]]
    }
  }

  foreach flop $flops {
    lassign $flop inst master
    set name [$inst getName]
    set twin [odb::dbInst_create $block $master "${name}__scan"]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net ne "NULL" } {
        [$twin findITerm [[$iterm getMTerm] getName]] connect $net
      }
    }
    odb::dbInst_destroy $inst
    $twin rename $name
    [$twin findITerm SCE] connect $enable_net
  }
  utl::info FLW 911 "Swapped [llength $flops] flops for scan flops."
  return [llength $flops]
}

# CLOCK GATES
# Synthesis ties the test enable of the clock gates that it infers low. It joins
# the scan enable here, so that every gate is open in shift.
proc scan_open_clock_gates { enable_port } {
  set block [ord::get_db_block]
  set enable_net [port_net $enable_port]
  set gates {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] eq "sg13g2_slgcp_1" && [string match clockgate* [$inst getName]] } {
      lappend gates $inst
    }
  }
  set count 0
  foreach inst $gates {
    set iterm [$inst findITerm SCE]
    set net [$iterm getNet]
    if { $net ne "NULL" } {
      set driver [$net getFirstOutput]
      if { $driver eq "NULL" || ![string match sg13g2_tielo* [[[$driver getInst] getMaster] getName]] } {
        continue
      }
      $iterm disconnect
      if { [llength [$net getITerms]] == 1 } {
        odb::dbInst_destroy [$driver getInst]
        odb::dbNet_destroy $net
      }
    }
    $iterm connect $enable_net
    incr count
  }
  utl::info FLW 914 "Joined the test enable of $count clock gates to $enable_port."
  return $count
}

# SCAN STITCH
# The placed scan flops are split into horizontal strips of equal count, one
# a chain from south to north. A chain runs west through the lower half of
# its strip and back east through the upper half, so that it starts and ends
# on the east side. No chain ends on a flop that matches avoid_last. The
# report lists each chain's flops from scan_in to scan_out.
# Spare flops (spare_*) stay off the chains, so that a rerun or a later ECO
# leaves them free. Their count goes to the log only, as the chain file of
# the 1,000 MT/s grade must not change.
proc scan_stitch { chain_bits test_port avoid_last report } {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set gate_master [$db findMaster sg13g2_and2_1]
  set test_net [port_net $test_port]

  set flops {}
  set spares 0
  foreach inst [$block getInsts] {
    if { [string match sg13g2_sdfrbp* [[$inst getMaster] getName]] } {
      if { [string match spare_* [$inst getName]] } {
        incr spares
        continue
      }
      set box [$inst getBBox]
      lappend flops [list $inst [expr { ([$box xMin] + [$box xMax]) / 2 }] \
        [expr { ([$box yMin] + [$box yMax]) / 2 }]]
    }
  }
  utl::info FLW 913 "Left $spares spare flops off the scan chains."
  set flops [lsort -integer -index 2 $flops]
  set chains [llength $chain_bits]
  set total [llength $flops]
  set lengths {}
  set channel [open $report w]

  for { set chain 0 } { $chain < $chains } { incr chain } {
    set first [expr { $chain * $total / $chains }]
    set last [expr { ($chain + 1) * $total / $chains - 1 }]
    set strip [lrange $flops $first $last]
    set half [expr { [llength $strip] / 2 }]
    set order [concat \
      [lsort -integer -decreasing -index 1 [lrange $strip 0 [expr { $half - 1 }]]] \
      [lsort -integer -increasing -index 1 [lrange $strip $half end]]]

    # Move the last flop that may end a chain to its end
    set end [expr { [llength $order] - 1 }]
    for { set index $end } { $index >= 0 } { incr index -1 } {
      set name [[lindex $order $index 0] getName]
      set avoided 0
      foreach pattern $avoid_last {
        if { [string match $pattern $name] } {
          set avoided 1
        }
      }
      if { !$avoided } {
        break
      }
    }
    if { $index != $end } {
      set order [concat [lreplace $order $index $index] [list [lindex $order $index]]]
    }

    set bit [lindex $chain_bits $chain]
    set previous [port_net "scan_in\[$bit\]"]
    foreach flop $order {
      set inst [lindex $flop 0]
      [$inst findITerm SCD] connect $previous
      set previous [pin_net $inst Q]
    }

    # Replace the RTL's tie on scan_out by a gate on test_mode
    set bterm [find_bterm "scan_out\[$bit\]"]
    set tied [$bterm getNet]
    set out_net [odb::dbNet_create $block "scan_chain_out_$bit"]
    if { $tied ne "NULL" } {
      $bterm disconnect
    }
    $bterm connect $out_net
    set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$bit"]
    [$gate findITerm A] connect $previous
    [$gate findITerm B] connect $test_net
    [$gate findITerm X] connect $out_net
    if { $tied ne "NULL" && [llength [$tied getBTerms]] == 0 } {
      set loads 0
      foreach iterm [$tied getITerms] {
        if { [$iterm isInputSignal] } {
          incr loads
        }
      }
      if { $loads == 0 } {
        foreach iterm [$tied getITerms] {
          odb::dbInst_destroy [$iterm getInst]
        }
        odb::dbNet_destroy $tied
      }
    }
    lappend lengths [llength $order]
    puts $channel "chain $bit [llength $order] scan_in\[$bit\] to scan_out\[$bit\]"
    foreach flop $order {
      puts $channel "  [[lindex $flop 0] getName]"
    }
    utl::info FLW 912 "Scan chain $bit: [llength $order] flops,\
      last [[lindex $order end 0] getName]."
  }
  close $channel
  return $lengths
}
