source flow/load.tcl

# LATEST ARRIVAL OF EVERY NET
# From the routed start database on its own extraction, at the slow corner, for the patch to
# prefer early nets where several carry the same function.
read_db $::env(START_DB)
set ::sdc_scan_enable_free 1
set ::sdc_reset_removal 1
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
read_spef $::env(START_SPEF)

set file [open $::env(ARRIVALS) w]
foreach net [get_nets *] {
  set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $drivers] == 0} continue
  set arrival [get_property [lindex $drivers 0] arrival_max]
  if {$arrival eq "" || ![string is double $arrival]} continue
  puts $file "[get_full_name $net] $arrival"
}
close $file
