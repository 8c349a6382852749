source [file join [file dirname [info script]] wire_rc.tcl]

# PLACED TIMING REPAIR
# The stock flow repairs setup only after the tree. Repairing here already
# gives the placed layout, and the views written from it, a slack that the
# later stages keep.
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement
optimize_mirroring
estimate_parasitics -placement
report_tns
report_wns

write_def $::env(RESULTS_DIR)/3_place.def
