source flow/load.tcl

# The functional constraints leave rst_n, hresetn and the paths between clk and hclk without hold
# checks, since those are asynchronous there. In shift and capture they are timed on one tester
# clock, so hold is repaired once more under the capture constraints, with scan_en left free so
# that the shift paths are seen as well.
read_db $level_dir/5_1_cts.odb
set ::sdc_scan_enable_free 1
set ::clock_tree_built 1
read_sdc $test_sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $::env(DONT_USE)
set_routing_layers -signal $routing_layers -clock $clock_routing_layers
run_hooks after_read_sdc

set report_dir $level_dir/reports
file mkdir $report_dir
estimate_parasitics -placement
report_worst_slack -min > $report_dir/5_cts_test_hold_before.txt
report_checks -path_delay min -group_path_count 100 -format end > $report_dir/5_cts_test_hold_ends_before.txt

# HOLD REPAIR
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells
detailed_placement
check_placement

# REPORTS
estimate_parasitics -placement
report_worst_slack -min > $report_dir/5_cts_test_hold.txt
report_worst_slack -max > $report_dir/5_cts_test_setup.txt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded > $report_dir/5_cts_test_hold_paths.txt

write_db $level_dir/5_cts.odb
write_def $level_dir/5_cts.def
