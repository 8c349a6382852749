source [file join [file dirname [info script]] .. common keepout.tcl]
source [file join [file dirname [info script]] .. common macros.tcl]
source [file join [file dirname [info script]] .. common pins.tcl]

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x1 [ord::dbu_to_microns [$core xMax]]
set core_y1 [ord::dbu_to_microns [$core yMax]]
set halo $::env(SRAM_HALO)

proc microns { value } {
  return [ord::dbu_to_microns $value]
}

# LANES
# A column on the west edge in lane order, lane 0 at the south, all at R0
set lanes [macros_of lane]
if { [llength $lanes] != 4 } {
  utl::error FLW 940 "Expected four lanes, found [llength $lanes]."
}
foreach lane $lanes { x y } $::env(LANE_ORIGINS) {
  place_macro -macro_name [$lane getName] -location [list $x $y] -orientation R0 -exact
  $lane setPlacementStatus FIRM
}
set lane3_top [microns [[[lindex $lanes 3] getBBox] yMax]]

# The channels between lanes carry clk and power only. Soft blockages keep
# the placer's logic out of them, and still let clock and repair buffers in.
for { set index 0 } { $index < 3 } { incr index } {
  set lower [[lindex $lanes $index] getBBox]
  set upper [[lindex $lanes [expr { $index + 1 }]] getBBox]
  set channel [odb::dbBlockage_create $block [$lower xMin] [$lower yMax] [$upper xMax] [$upper yMin]]
  $channel setSoft
}

# NORTH BAND SRAMS
# Along the north edge with their pins facing south. The program SRAM
# leaves the band's west end to the sequencer and the phy_ca pins, and the
# results SRAM takes the east end over the spine. The 1 um keeps it inside
# the core once it snaps to the tracks.
set program [macros_of RM_IHPSG13_1P_512x64*]
set results [macros_of RM_IHPSG13_1P_256x32*]
if { [llength $program] != 1 || [llength $results] != 1 } {
  utl::error FLW 941 "Expected one program SRAM and one results SRAM."
}
set program [lindex $program 0]
set results [lindex $results 0]
set program_height [microns [[$program getMaster] getHeight]]
set results_width [microns [[$results getMaster] getWidth]]
set results_height [microns [[$results getMaster] getHeight]]
set program_x 270.0 ;# the band's west end, under the keep-out's column
place_macro -macro_name [$program getName] \
  -location [list $program_x [expr { $core_y1 - $program_height }]] -orientation R0
place_macro -macro_name [$results getName] \
  -location [list [expr { $core_x1 - $results_width - 1.0 }] [expr { $core_y1 - $results_height }]] \
  -orientation R0

# Halos as hard blockages, since the lanes take none. On the pin edge the
# gap is narrower, to leave room above lane 3 for the output flops.
foreach sram [list $program $results] {
  $sram setPlacementStatus FIRM
  set box [$sram getBBox]
  add_channel_blockage [expr { [microns [$box xMin]] - $halo }] \
    [expr { [microns [$box yMin]] - $::env(SRAM_PIN_GAP) }] \
    [expr { [microns [$box xMax]] + $halo }] [microns [$box yMax]]
}

# WEST EDGE
# Each PHY pin faces the lane pin on its net, so the PHY's bit order
# carries through and lane 1's pins clear the keep-out as its lane's do.
set phy_pins {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if { ![string match phy_* $name] || [string match phy_ca* $name] } {
    continue
  }
  set y ""
  foreach iterm [[$bterm getNet] getITerms] {
    if { [[[$iterm getInst] getMaster] getName] eq "lane" } {
      set box [$iterm getBBox]
      set y [microns [expr { ([$box yMin] + [$box yMax]) / 2 }]]
    }
  }
  if { $y eq "" } {
    utl::error FLW 942 "Port $name reaches no lane pin."
  }
  place_pin -pin_name $name -layer Metal3 -location [list 0 $y] -pin_size {0.8 0.2} \
    -force_to_die_boundary
  lappend phy_pins $name
}

# clk enters in the channel between lanes 1 and 2, phy_ca north of lane 3
set channel_bottom [microns [[[lindex $lanes 1] getBBox] yMax]]
set channel_top [microns [[[lindex $lanes 2] getBBox] yMin]]
set track 0.42 ;# Metal3
set clk_y [expr { $track * round(($channel_bottom + $channel_top) / 2 / $track) }]
place_edge_pins clk west Metal3 $clk_y $track
place_edge_pins [bus_bits phy_ca] west Metal3 [expr { $track * ceil(($lane3_top + 4.8) / $track) }] \
  [expr { 3 * $track }]

# NORTH EDGE
# The control port and the test pins between the two SRAMs
set north [concat \
  [bus_bits s_axi_awaddr] s_axi_awvalid s_axi_awready \
  [bus_bits s_axi_wdata] [bus_bits s_axi_wstrb] s_axi_wvalid s_axi_wready \
  [bus_bits s_axi_bresp] s_axi_bvalid s_axi_bready \
  [bus_bits s_axi_araddr] s_axi_arvalid s_axi_arready \
  [bus_bits s_axi_rdata] [bus_bits s_axi_rresp] s_axi_rvalid s_axi_rready \
  s_axi_aresetn ctrl_clk rst_n test_mode scan_en \
  [bus_bits scan_in] [bus_bits scan_out]]
set west_end [expr { [microns [[$program getBBox] xMax]] + $halo }]
set east_end [expr { [microns [[$results getBBox] xMin]] - $halo }]
set track 0.48 ;# Metal4
set pitch [expr { $track * floor(($east_end - $west_end) / [llength $north] / $track) }]
set start [expr { $track * ceil(($west_end + $pitch / 2) / $track) }]
place_edge_pins $north north Metal4 $start $pitch

set placed [expr { [llength $phy_pins] + 1 + 40 + [llength $north] }]
set ports [llength [$block getBTerms]]
if { $placed != $ports } {
  utl::error FLW 943 "Placed $placed of $ports top pins."
}

# REVISION TIES
# Each revision bit is a tie that drives a read gate in the register block.
# Tie, read gate and their net are held from the tie repair that follows,
# which would put a new tie beside the gate in place of the netlist's. Each
# tie gets a twin of the other value, output open, so that a metal fix
# moves the gate's input from one to the other. Tie and twin stand side by
# side in the control port's region, a pair every 12 um halfway down the
# band between the SRAMs, where the read data registers go, and the placer
# puts each read gate beside them. Under the control port's pins the gates
# stood 144 to 172 um from their ties.
if { [info exists ::env(SPARE_CELLS)] && [$block findInst u_registers.u_revision_tie_0] ne "NULL" } {
  set db [ord::get_db]
  set row_height [ord::microns_to_dbu 3.78]
  set site [ord::microns_to_dbu 0.48]
  set core [$block getCoreArea]
  set pairs {}
  for { set bit 0 } { [set tie [$block findInst u_registers.u_revision_tie_$bit]] ne "NULL" } { incr bit } {
    set read [$block findInst u_registers.u_revision_read_$bit]
    if { $read eq "NULL" } {
      utl::error FLW 944 "Revision tie $bit drives no read gate u_registers.u_revision_read_$bit."
    }
    set value [expr { [[$tie getMaster] getName] eq "sg13g2_tiehi" ? "lo" : "hi" }]
    set twin [odb::dbInst_create $block [$db findMaster sg13g2_tie$value] u_registers.u_revision_twin_$bit]
    lappend pairs [list $tie $twin $read]
  }

  set middle [ord::microns_to_dbu [expr { ($west_end + $east_end) / 2 }]]
  set pair_pitch [ord::microns_to_dbu 12.0]
  set x [expr { $middle - [llength $pairs] * $pair_pitch / 2 }]
  set band_middle [ord::microns_to_dbu [expr { ($lane3_top + $core_y1) / 2 }]]
  set y [expr { [$core yMin] + (($band_middle - [$core yMin]) / $row_height) * $row_height }]
  set orient R0
  foreach row [$block getRows] {
    if { [[$row getBBox] yMin] == $y } {
      set orient [$row getOrient]
    }
  }
  foreach pair $pairs {
    lassign $pair tie twin read
    set left [expr { [$core xMin] + (($x - [$core xMin]) / $site) * $site }]
    foreach inst [list $tie $twin] {
      $inst setOrient $orient
      $inst setLocation $left $y
      $inst setPlacementStatus FIRM
      set left [expr { $left + [[$inst getMaster] getWidth] }]
    }
    foreach inst [list $tie $twin $read] {
      $inst setDoNotTouch 1
    }
    [[$tie findITerm [expr { [[$tie getMaster] getName] eq "sg13g2_tiehi" ? "L_HI" : "L_LO" }]] getNet] setDoNotTouch 1
    set x [expr { $x + $pair_pitch }]
  }
  utl::info FLW 945 "Held [llength $pairs] revision ties and their read gates, each tie with a twin beside it."
}
