source flow/load.tcl

# A view is written in a session of one corner. With several loaded, every view got the slow
# clock-to-output, which hides hold at the top.
if {[llength $corners] != 1} {
  error "views: load exactly one corner, not $corners"
}
set corner [lindex $corners 0]
read_db $level_dir/$::env(VIEW_DB)
set routed [info exists ::env(VIEW_SPEF)]

# The view is written without port drivers, which would be counted into every arc.
set ::sdc_without_drivers 1
set ::clock_tree_built $routed
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
# Asynchronous inputs leave the view without arcs. The top bounds its wires to them by
# set_max_delay, and the slice's own constraints bound them inside.
set_false_path -from [get_ports $view_asynchronous_inputs]
if {$routed} {
  set_propagated_clock [all_clocks]
  read_spef $::env(VIEW_SPEF)
} else {
  estimate_parasitics -placement
}

set view_dir $::env(VIEW_DIR)
file mkdir $view_dir
# Signals and supplies of the slice fill M1 to M6 over its whole area, so the top crosses it on M7 only.
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$top.lef
}
write_timing_model -library_name ${top}_[string tolower $corner] $view_dir/${top}_[string tolower $corner].lib
