source flow/load.tcl

read_db $level_dir/5_cts.odb
set ::sdc_scan_enable_free 1
set ::sdc_reset_removal 1
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $::env(DONT_USE)
set_routing_layers -signal $routing_layers -clock $clock_routing_layers
set_global_routing_layer_adjustment $routing_layers $routing_adjustment
run_hooks after_read_sdc

set report_dir $level_dir/reports
file mkdir $report_dir

# GLOBAL ROUTE
global_route -congestion_report_file $report_dir/6_groute_congestion.rpt
check_antennas -report_file $report_dir/6_groute_antennas.txt

# TIMING ON THE ROUTES
# Repair works on the global routes. Its new and moved cells are routed again incrementally.
estimate_parasitics -global_routing
report_wns > $report_dir/6_groute_wns_before.txt
report_tns > $report_dir/6_groute_tns_before.txt
report_worst_slack -min > $report_dir/6_groute_hold_before.txt

global_route -start_incremental
repair_design
repair_timing -setup
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $report_dir/6_groute_congestion_final.rpt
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
