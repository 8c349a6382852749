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
# Lanes 0 and 1 at the 32-bit block's origins, lane 0 at the south, at R0
set lanes [macros_of lane]
if { [llength $lanes] != 2 } {
  utl::error FLW 940 "Expected two lanes, found [llength $lanes]."
}
foreach lane $lanes { x y } $::env(LANE_ORIGINS) {
  place_macro -macro_name [$lane getName] -location [list $x $y] -orientation R0 -exact
  $lane setPlacementStatus FIRM
}
set lane0 [[lindex $lanes 0] getBBox]
set lane1 [[lindex $lanes 1] getBBox]
set lane1_top [microns [$lane1 yMax]]
set band_bottom [expr { $lane1_top + $::env(CLOCK_CHANNEL) }]

# The channel between the lanes and the one above lane 1 carry clk and
# power only. Soft blockages keep the placer's logic out of them, and
# still let clock and repair buffers in.
foreach { bottom top } [list [$lane0 yMax] [$lane1 yMin] [$lane1 yMax] [ord::microns_to_dbu $band_bottom]] {
  set channel [odb::dbBlockage_create $block [$lane1 xMin] $bottom [$lane1 xMax] $top]
  $channel setSoft
}

# NORTH BAND SRAMS
# As on the 32-bit block: along the north edge with their pins facing
# south, the program SRAM west and the results SRAM over the spine.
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

foreach sram [list $program $results] {
  $sram setPlacementStatus FIRM
  set box [$sram getBBox]
  add_channel_blockage [expr { [microns [$box xMin]] - $halo }] \
    [expr { [microns [$box yMin]] - $::env(SRAM_PIN_GAP) }] \
    [expr { [microns [$box xMax]] + $halo }] [microns [$box yMax]]
}

# WEST EDGE
# Each PHY pin faces the lane pin on its net, as on the 32-bit block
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

# clk enters in the middle of the channel above lane 1, phy_ca at the
# band's west end just above it
set track 0.42 ;# Metal3
set clk_y [expr { $track * round(($lane1_top + $band_bottom) / 2 / $track) }]
place_edge_pins clk west Metal3 $clk_y $track
place_edge_pins [bus_bits phy_ca] west Metal3 [expr { $track * ceil(($band_bottom + 4.8) / $track) }] \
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
# As on the 32-bit block: each revision tie is held from the tie repair
# with its read gate and their net, and gets a twin of the other value
# beside it, a pair every 12 um halfway up the band between the SRAMs.
set db [ord::get_db]
set row_height [ord::microns_to_dbu 3.78]
set site [ord::microns_to_dbu 0.48]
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
set band_middle [ord::microns_to_dbu [expr { ($band_bottom + $core_y1) / 2 }]]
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
