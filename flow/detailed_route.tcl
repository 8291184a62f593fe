source flow/load.tcl

read_db $level_dir/6_groute.odb
set ::sdc_scan_enable_free 1
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_dont_use $::env(DONT_USE)
lassign [split $routing_layers -] bottom_layer top_layer
run_hooks after_read_sdc

set report_dir $level_dir/reports
file mkdir $report_dir

# DETAILED ROUTE
# The router rests once a call stops gaining, here with a hundred or so violations at the register
# file pins and in the right channel. A further call in the same session took twelve minutes, and
# one in a fresh session under one, so the ECO stage starts with that call. Fill waits for the ECO.
detailed_route -output_drc $report_dir/7_route_drc.rpt -bottom_routing_layer $bottom_layer \
  -top_routing_layer $top_layer -verbose 1
run_hooks after_detailed_route

# ANTENNAS
# The kit's LEF has no antenna rules, so the check finds nothing to judge. It runs to show that.
check_antennas -report_file $report_dir/7_route_antennas.txt

write_db $level_dir/7_route.odb
write_def $level_dir/7_route.def
