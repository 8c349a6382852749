source [file join [file dirname [info script]] .. common keepout.tcl]
source [file join [file dirname [info script]] .. common scan.tcl]

# KEEP-OUT
add_keepout {*}$::env(KEEPOUT_AREA)

# SCAN FLOPS
# Only the top's own flops, the lanes carry their chains inside
scan_swap_flops scan_en
scan_open_clock_gates scan_en

# SRAM OUTPUT FLOPS
# After the swap, which rebuilds every flop
source [file join [file dirname [info script]] .. common sram_flops.tcl]
group_sram_output_flops 30 $::env(SRAM_PIN_GAP) 50
