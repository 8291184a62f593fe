set mode func
source [file join [file dirname [info script]] constraints.tcl]
