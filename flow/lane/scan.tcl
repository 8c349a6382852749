source [file join [file dirname [info script]] .. common scan.tcl]

# A first placement without timing gives the flops' locations for stitching
global_placement -density $::env(PLACE_DENSITY)

set ::scan_chain_lengths [scan_stitch {0 1 2 3} test_mode {*stage1* *stage2*}]
