source flow/load.tcl

read_db $level_dir/4_place.odb
set ::sdc_scan_enable_free 1
set ::sdc_reset_removal 1
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $::env(DONT_USE)
set_routing_layers -signal $routing_layers -clock $clock_routing_layers
run_hooks after_read_sdc

set block [ord::get_db_block]

# TREE
# The register files stay on the clock as sinks. The builder balances them with the registers
# (within 13 ps), and each way of taking them off and hanging them on the tree afterwards
# clocked them 170 ps or more after their registers.
clock_tree_synthesis -root_buf $clock_buffer -buf_list $clock_buffer -max_skew $max_skew
run_hooks after_clock_tree

# EARLY CLOCK FOR CHAIN ENDS
# The chain-end latches open at the falling edge and drive scan_out, whose budget leaves them
# under 100 ps of the half cycle. They take their clock from the root buffer's net, about two
# thirds of the insertion delay ahead of the registers. Their data comes from a register clocked
# later, so their own hold check only gains. The root net crosses the die to reach them, so each
# latch has a buffer of its own beside it, to keep its clock slew in the limit.
set root_net [[$block findBTerm $clock_port] getNet]
set root_buffer ""
foreach iterm [$root_net getITerms] {
  if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
    set root_buffer [$iterm getInst]
  }
}
if {$root_buffer eq ""} {
  error "clock: no root buffer on [$root_net getName]"
}
set early_net [[$root_buffer findITerm Y] getNet]
set early_master [[ord::get_db] findMaster $early_clock_buffer]
set early_cells [lsearch -all -inline -glob [lmap inst [$block getInsts] {$inst getName}] $early_clock_cells]
foreach name $early_cells {
  set inst [$block findInst $name]
  set buffer [odb::dbInst_create $block $early_master ${name}_clkbuf]
  set net [odb::dbNet_create $block ${name}_clk]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $early_net
  [$buffer findITerm Y] connect $net
  set clock_pin [$inst findITerm CLK]
  $clock_pin disconnect
  $clock_pin connect $net
  $buffer setLocation {*}[$inst getLocation]
  $buffer setPlacementStatus PLACED
  $buffer setDoNotTouch 1
}
puts "clock: [llength $early_cells] cells on the root buffer's net [$early_net getName], each through a $early_clock_buffer"
global_connect

# SCAN ORDER
# The chains are ordered once the leaf nets stand, and before any hold repair.
source flow/scan_order.tcl
detailed_placement
check_placement

# BUDGETS AFTER THE TREE
# Port delays count from the registers' mean clock arrival once the tree stands.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set report_dir $level_dir/reports
file mkdir $report_dir
report_clock_latency > $report_dir/5_cts_latency.txt
source flow/clock_arrivals.tcl
write_clock_arrivals $report_dir/5_cts_clock_arrivals.tsv
report_checks -path_delay min -group_path_count 3000 -format end > $report_dir/5_cts_hold_ends_before.txt

# TIMING REPAIR
# Both corners are loaded. The hold margin leaves room for the top's flat timing of the block,
# which reads hold a few ps worse than the block alone. Hold repair may use the delay cells, which
# give two to three times the delay of a BUFx2 for 40% more area, to keep hold buffers small.
repair_timing -setup
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells
detailed_placement
check_placement
run_hooks after_cts_repair

# REPORTS
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded > $report_dir/5_cts_paths.txt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded > $report_dir/5_cts_hold_paths.txt
report_wns > $report_dir/5_cts_wns.txt
report_tns > $report_dir/5_cts_tns.txt
report_worst_slack -min > $report_dir/5_cts_hold.txt
report_design_area > $report_dir/5_cts_area.txt

write_db $level_dir/5_cts.odb
write_def $level_dir/5_cts.def
