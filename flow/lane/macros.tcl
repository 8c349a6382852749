source [file join [file dirname [info script]] .. common keepout.tcl]
source [file join [file dirname [info script]] .. common macros.tcl]

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set core_y1 [ord::dbu_to_microns [$core yMax]]
lassign $::env(KEEPOUT_AREA) keepout_x0 keepout_y0 keepout_x1 keepout_y1
set halo $::env(MACRO_HALO)

# The keep-out's column holds the capture and strobe logic around the
# blockage, so the map banks start a halo east of it.
set west [expr { $keepout_x1 + $halo }]

# PATTERN SRAM
# Along the south edge, mirrored so that its pins face north. It starts
# 100 um east of the keep-out, so that the logic below the keep-out keeps a
# corridor to the rest of the lane. At 20 um the corridor was congested,
# and at 50 um global routing still overflowed at its mouth beside the
# SRAM's north-west corner.
set pattern [macros_of RM_IHPSG13_1P_512x64*]
if { [llength $pattern] != 1 } {
  utl::error FLW 930 "Expected one pattern SRAM, found [llength $pattern]."
}
place_macro -macro_name [[lindex $pattern 0] getName] \
  -location [list [expr { $keepout_x1 + 100 }] $core_y0] -orientation MX

# MAP BANKS
# Along the north edge in bank order from the west, pins facing south.
set banks [macros_of RM_IHPSG13_2P_256x16*]
if { [llength $banks] != 4 } {
  utl::error FLW 931 "Expected four map banks, found [llength $banks]."
}
set x $west
foreach bank $banks {
  set master [$bank getMaster]
  set width [ord::dbu_to_microns [$master getWidth]]
  set height [ord::dbu_to_microns [$master getHeight]]
  set y [expr { $core_y1 - $height }]
  place_macro -macro_name [$bank getName] -location [list $x $y] -orientation R0
  set x [expr { $x + $width + $halo }]
}

# The 20 um channels between banks carry no cells
for { set index 0 } { $index < [llength $banks] - 1 } { incr index } {
  set left [[lindex $banks $index] getBBox]
  set right [[lindex $banks [expr { $index + 1 }]] getBBox]
  add_channel_blockage [ord::dbu_to_microns [$left xMax]] [ord::dbu_to_microns [$left yMin]] \
    [ord::dbu_to_microns [$right xMin]] [ord::dbu_to_microns [$right yMax]]
}

foreach inst [concat $pattern $banks] {
  $inst setPlacementStatus FIRM
}

# SRAM OUTPUT FLOPS
source [file join [file dirname [info script]] .. common sram_flops.tcl]
group_sram_output_flops 30 $halo 50
