# Timing views are written without driving cells, which would count into every arc.
set mode func
set drivers 0
source [file join [file dirname [info script]] common.sdc]
