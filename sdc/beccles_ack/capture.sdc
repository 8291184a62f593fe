set mode capture
source [file join [file dirname [info script]] constraints.tcl]
