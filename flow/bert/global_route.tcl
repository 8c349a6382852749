source [file join [file dirname [info script]] .. common global_route.tcl]

# LANE PIN ANTENNAS
# The lane's abstract carries no antenna values, so a top wire into a lane
# pin can break the antenna rule in the GDS while check_antennas passes. A
# diode goes beside each lane input and beside each gate that a lane drives.
set block [ord::get_db_block]
set margin [ord::microns_to_dbu 2.0]
set ::lane_diodes 0

proc add_diode { net x y } {
  set master [[ord::get_db] findMaster sg13g2_antennanp]
  set diode [odb::dbInst_create [ord::get_db_block] $master "lane_antenna_$::lane_diodes"]
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect $net
  incr ::lane_diodes
}

foreach lane [$block getInsts] {
  if { [[$lane getMaster] getName] ne "lane" } {
    continue
  }
  set box [$lane getBBox]
  set middle [expr { ([$box xMin] + [$box xMax]) / 2 }]
  foreach iterm [$lane getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net getSigType] in {POWER GROUND} } {
      continue
    }
    if { [$iterm isInputSignal] } {
      set pin [$iterm getBBox]
      if { [$pin xMin] < $middle } {
        set x [expr { [$box xMin] - 2 * $margin }]
      } else {
        set x [expr { [$box xMax] + $margin }]
      }
      add_diode $net $x [$pin yMin]
    } elseif { [$iterm isOutputSignal] } {
      foreach sink [$net getITerms] {
        set inst [$sink getInst]
        if { [$sink isInputSignal] && ![[$inst getMaster] isBlock] } {
          lassign [$inst getLocation] x y
          add_diode $net $x $y
        }
      }
    }
  }
}
utl::info FLW 970 "Placed $::lane_diodes antenna diodes at lane pins."

global_connect
detailed_placement
