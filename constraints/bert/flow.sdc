set mode flow
source [file join [file dirname [info script]] common.sdc]
