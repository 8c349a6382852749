source [file join [file dirname [info script]] sram_clocks.tcl]

disconnect_sram_clocks clk
