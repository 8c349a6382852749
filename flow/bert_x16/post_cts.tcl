source [file join [file dirname [info script]] .. bert post_cts.tcl]
