source flow/load.tcl

read_db $level_dir/7_route.odb
set ::sdc_scan_enable_free 1
set ::sdc_reset_removal 1
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_dont_use $::env(DONT_USE)
set_routing_layers -signal $routing_layers -clock $clock_routing_layers
lassign [split $routing_layers -] bottom_layer top_layer
run_hooks after_read_sdc

set report_dir $level_dir/reports
file mkdir $report_dir
set block [ord::get_db_block]

# ROUTE CLEAN-UP
# A fresh call clears the violations that the first one left, so that the wires can be extracted.
detailed_route -output_drc $report_dir/8_eco_cleanup_drc.rpt -bottom_routing_layer $bottom_layer \
  -top_routing_layer $top_layer -verbose 1

# TIMING ON THE ROUTED WIRES
# On extracted wires hold is met by a few ps only, under the margin that the top's flat timing
# needs, so hold is repaired again here.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $level_dir/7_route.spef
read_spef $level_dir/7_route.spef
report_worst_slack -max > $report_dir/8_eco_setup_before.txt
report_worst_slack -min > $report_dir/8_eco_hold_before.txt
report_checks -path_delay min -group_path_count 200 -format end > $report_dir/8_eco_hold_ends_before.txt

# Each net's pins and their places, to find the wires that the repair makes stale.
proc net_shapes {} {
  set shapes {}
  foreach net [[ord::get_db_block] getNets] {
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] [[$iterm getInst] getLocation]"
    }
    dict set shapes [$net getName] [lsort $pins]
  }
  return $shapes
}

set before [net_shapes]
global_route -start_incremental
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $eco_hold_margin
set_dont_use $hold_cells

# A hold buffer that the repair puts on a long scan input wire can break the slew limit at SS
# (0.340 ns against 0.32 on one SI of the slice after the chains were ordered by clock term).
repair_design
detailed_placement
check_placement

# Wires whose pins moved, or whose net lost or gained pins, are routed again. The router may have
# dropped some of them already.
set stale 0
dict for {name pins} [net_shapes] {
  if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr stale
  }
}
puts "eco: $stale nets routed again"
global_route -end_incremental -congestion_report_file $report_dir/8_eco_congestion.rpt

# DETAILED ROUTE
detailed_route -output_drc $report_dir/8_eco_drc.rpt -bottom_routing_layer $bottom_layer \
  -top_routing_layer $top_layer -verbose 1

# LAST MARKERS
# A few markers between two wire ends beside a register file pin stayed through every further call.
# The nets named at each marker lose their wires and are routed afresh, in up to three rounds.
proc marked_nets {report} {
  set nets {}
  if {[file exists $report]} {
    set file [open $report]
    foreach source [regexp -all -inline {net:\S+} [read $file]] {
      lappend nets [string range $source 4 end]
    }
    close $file
  }
  return [lsort -unique $nets]
}

for {set round 1} {$round <= 3} {incr round} {
  set names [marked_nets $report_dir/8_eco_drc.rpt]
  if {[llength $names] == 0} break
  puts "eco: round $round routes [llength $names] nets afresh: $names"
  foreach name $names {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  detailed_route -output_drc $report_dir/8_eco_drc.rpt -bottom_routing_layer $bottom_layer \
    -top_routing_layer $top_layer -verbose 1
}
check_antennas -report_file $report_dir/8_eco_antennas.txt
run_hooks after_eco

# FILL
# The placer left the half-density bands beside the register file pins empty, and filler placement
# keeps out of them too, so the n-wells of the channel rows broke apart there and reached no tap.
# The bands' blockages go before the fill. Put back, they fail check_placement on the fillers.
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
  }
}
filler_placement $fill_cells
global_connect
check_placement

write_db $level_dir/8_eco.odb
write_def $level_dir/8_eco.def
