source [file join [file dirname [info script]] .. common keepout.tcl]
source [file join [file dirname [info script]] .. common scan.tcl]

# KEEP-OUT
add_keepout {*}$::env(KEEPOUT_AREA)

# SCAN FLOPS
# Swapped before the power grid is built
scan_swap_flops scan_en
scan_open_clock_gates scan_en
