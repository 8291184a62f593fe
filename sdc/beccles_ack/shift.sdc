set mode shift
source [file join [file dirname [info script]] constraints.tcl]
