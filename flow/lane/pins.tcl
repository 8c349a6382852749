source [file join [file dirname [info script]] .. common pins.tcl]

lassign $::env(KEEPOUT_AREA) keepout_x0 keepout_y0 keepout_x1 keepout_y1
set block [ord::get_db_block]
set height [ord::dbu_to_microns [[$block getDieArea] yMax]]

# WEST EDGE
# The PHY side in the PHY's bit order. Each DQ keeps its 8 write data bits,
# 8 read data bits and 7 delay code bits together, DQ 0 southmost. DQ 0 to 3
# and the strobe group lie south of the keep-out, DQ 4 to 7 north of it.
proc dq_group { dq } {
  set wr [bus_bits phy_wr_data]
  set rd [bus_bits phy_rd_data]
  set delay [bus_bits phy_dq_delay]
  return [concat \
    [lrange $wr [expr { 8 * $dq }] [expr { 8 * $dq + 7 }]] \
    [lrange $rd [expr { 8 * $dq }] [expr { 8 * $dq + 7 }]] \
    [lrange $delay [expr { 7 * $dq }] [expr { 7 * $dq + 6 }]]]
}

set south [concat [dq_group 0] [dq_group 1] [dq_group 2] [dq_group 3] \
  [bus_bits phy_dqs_sample] [bus_bits phy_dqs_delay] [bus_bits phy_wr_en]]
set north [concat [dq_group 4] [dq_group 5] [dq_group 6] [dq_group 7]]

# Pins sit 3 Metal3 tracks apart and 4.8 um clear of the keep-out
set track 0.42
set pitch [expr { 3 * $track }]
set start [expr { $track * floor(($keepout_y0 - 4.8 - $pitch * ([llength $south] - 1)) / $track) }]
place_edge_pins $south west Metal3 $start $pitch
set start [expr { $track * ceil(($keepout_y1 + 4.8) / $track) }]
place_edge_pins $north west Metal3 $start $pitch

# EAST EDGE
# The lane bus faces the top's spine, with clk in the middle of the edge.
# Chains 0 and 1 start and end at the south end, chains 2 and 3 at the north.
set east [concat \
  scan_in\[0\] scan_out\[0\] scan_in\[1\] scan_out\[1\] \
  bist_active bist_start bist_done bist_fail \
  seq_wr_slot seq_rd_slot seq_wr_restart seq_rd_restart \
  [bus_bits sweep_offset] [bus_bits sweep_group] sweep_search sweep_dwell \
  sweep_dwell_end sweep_clear sweep_map_clear \
  test_mode scan_en rst_n \
  [bus_bits cfg_id] cfg_req cfg_write [bus_bits cfg_lane] [bus_bits cfg_addr] \
  [bus_bits cfg_wdata] cfg_ack cfg_err [bus_bits cfg_rdata] \
  scan_in\[2\] scan_out\[2\] scan_in\[3\] scan_out\[3\]]
set middle [expr { [llength $east] / 2 }]
set east [linsert $east $middle clk]

set pitch [expr { 10 * $track }]
set start [expr { $track * round(($height / 2 - $middle * $pitch) / $track) }]
place_edge_pins $east east Metal3 $start $pitch

set placed [expr { [llength $south] + [llength $north] + [llength $east] }]
set ports [llength [$block getBTerms]]
if { $placed != $ports } {
  utl::error FLW 920 "Placed $placed of $ports lane pins."
}
