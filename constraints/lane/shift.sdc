set mode shift
set drivers 1
source [file join [file dirname [info script]] common.sdc]
