# SLOW-CORNER WIRE CAPACITANCE
# The sign-off extracts the slow corner with its rules' capacitance times
# 1.12. On the top's long register read wires at 7.5 ns that cost 0.62 ns
# against the flow's extraction, more than the repair's margin, so the
# 1,066 MT/s grade's estimates take the same factor on the slow corner's
# layers (SLOW_WIRE_CAP_SCALE, unset at 1,000 MT/s).
if { [info exists ::env(SLOW_WIRE_CAP_SCALE)] } {
  set channel [open $::env(PLATFORM_DIR)/setRC.tcl]
  foreach line [split [read $channel] \n] {
    if { [regexp {^set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)} $line -> layer resistance capacitance] } {
      set_layer_rc -corner slow -layer $layer -resistance $resistance \
        -capacitance [expr { $capacitance * $::env(SLOW_WIRE_CAP_SCALE) }]
    }
  }
  close $channel
  utl::info FLW 966 "Slow-corner layer capacitance scaled by $::env(SLOW_WIRE_CAP_SCALE)."
}
