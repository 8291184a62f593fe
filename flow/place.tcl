source flow/load.tcl

read_db $level_dir/3_gplace.odb
set ::sdc_scan_enable_free 1
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
set_dont_use $::env(DONT_USE)
set_routing_layers -signal $routing_layers
run_hooks after_read_sdc

# PORT BUFFERS
# Repair buffers most ports, but sign-off wants a buffer at every port that switches.
if {[info exists port_buffers] && $port_buffers} {
  buffer_ports -inputs -outputs
}

# DESIGN RULES
# The fan-out limit gives scan_en and the other wide nets their buffer trees.
set_max_fanout $max_fanout [current_design]
estimate_parasitics -placement
repair_design
detailed_placement

# TIMING
repair_timing -setup
detailed_placement
check_placement
run_hooks after_place

# REPORTS
set report_dir $level_dir/reports
file mkdir $report_dir
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded > $report_dir/4_place_paths.txt
report_checks -path_delay max -group_path_count 200 -format end > $report_dir/4_place_ends.txt
report_wns > $report_dir/4_place_wns.txt
report_tns > $report_dir/4_place_tns.txt
report_design_area > $report_dir/4_place_area.txt

write_db $level_dir/4_place.odb
write_def $level_dir/4_place.def
