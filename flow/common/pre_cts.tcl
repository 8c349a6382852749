source [file join [file dirname [info script]] sram_clocks.tcl]

disconnect_sram_clocks clk

# CLOCK SLEW
# CTS_CLOCK_SLEW, set only by the 1,066 MT/s grade, limits the slew on the
# clock path, and the tree is built to stay under it.
if { [info exists ::env(CTS_CLOCK_SLEW)] } {
  set_max_transition $::env(CTS_CLOCK_SLEW) -clock_path [all_clocks]
}
