source flow/load.tcl

read_db $level_dir/$::env(ROUTED_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
run_hooks after_read_sdc

set report_dir $level_dir/reports
file mkdir $report_dir

# NETLIST AND LAYOUT
write_def $level_dir/8_final.def
write_verilog -remove_cells {TAPCELL_* FILLER*} $level_dir/8_final.v
write_sdc $level_dir/8_final.sdc

# EXTRACTION
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $level_dir/8_final.spef
read_spef $level_dir/8_final.spef

# REPORTS
# These use the functional constraints with scan_en held, as sign-off reads them, at both corners.
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded > $report_dir/8_final_paths.txt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded > $report_dir/8_final_hold_paths.txt
foreach corner $corners {
  set options [expr {[llength $corners] > 1 ? [list -scenes $corner] : {}}]
  report_checks -path_delay max {*}$options -format slack_only > $report_dir/8_final_setup_$corner.txt
  report_checks -path_delay min {*}$options -format slack_only > $report_dir/8_final_hold_$corner.txt
}
report_tns > $report_dir/8_final_tns.txt
report_tns -min > $report_dir/8_final_hold_tns.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/8_final_electrical.txt
report_design_area > $report_dir/8_final_area.txt
source flow/clock_arrivals.tcl
write_clock_arrivals $report_dir/8_final_clock_arrivals.tsv
