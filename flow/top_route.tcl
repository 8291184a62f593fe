source flow/load.tcl

read_db $level_dir/5_cts.odb
set ::sdc_scan_enable_free 1
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source flow/top_exceptions.tcl
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $::env(DONT_USE)
set_routing_layers -signal $routing_layers -clock $clock_routing_layers
foreach {layers adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}
run_hooks after_read_sdc

set report_dir $level_dir/reports
file mkdir $report_dir

# The router accepts edges over their adjusted capacity where free tracks remain, and writes the
# congestion report only when there are such edges. The route after repair is the one that the
# detailed router takes, so an edge left in its report stops the flow.
proc overflow {report} {
  if {![file exists $report]} {
    return 0
  }
  set file [open $report]
  set edges [regexp -all {violation type:} [read $file]]
  close $file
  return $edges
}

# GLOBAL ROUTE
file delete $report_dir/6_groute_congestion.rpt $report_dir/6_groute_congestion_final.rpt
global_route -verbose -congestion_report_file $report_dir/6_groute_congestion.rpt
puts "groute: [overflow $report_dir/6_groute_congestion.rpt] gcell edges over capacity before repair"

# TIMING ON THE ROUTES
estimate_parasitics -global_routing
report_wns > $report_dir/6_groute_wns_before.txt
report_tns > $report_dir/6_groute_tns_before.txt
report_worst_slack -min > $report_dir/6_groute_hold_before.txt

# test_mode is constant under the constraints, so repair would leave its long net to the four
# slices unbuffered. It is released while the design rules are repaired, and held at its
# functional value again after.
global_route -start_incremental
unset_case_analysis [get_pins $test_mode_pins]
repair_design
set_case_analysis 1 [get_pins $test_mode_pins]
repair_timing -setup
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells
detailed_placement
check_placement
# The router keeps the first route's markers and writes them into the report of a later route that
# stores none of its own, so they are cleared before the route after repair.
set markers [[ord::get_db_block] findMarkerCategory "Global route"]
if {$markers ne "NULL"} {
  odb::dbMarkerCategory_destroy $markers
}
global_route -end_incremental -congestion_report_file $report_dir/6_groute_congestion_final.rpt
set edges [overflow $report_dir/6_groute_congestion_final.rpt]
if {$edges} {
  error "groute: $edges gcell edges over capacity after repair, listed in $report_dir/6_groute_congestion_final.rpt"
}
run_hooks after_global_route

# REPORTS
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded > $report_dir/6_groute_paths.txt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded > $report_dir/6_groute_hold_paths.txt
report_wns > $report_dir/6_groute_wns.txt
report_tns > $report_dir/6_groute_tns.txt
report_worst_slack -min > $report_dir/6_groute_hold.txt
report_design_area > $report_dir/6_groute_area.txt

write_db $level_dir/6_groute.odb
write_def $level_dir/6_groute.def
