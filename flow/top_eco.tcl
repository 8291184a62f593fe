source flow/load.tcl

# The ECO runs twice. The first pass repairs hold under the functional constraints, the second
# under the capture constraints, where clk and hclk are one clock and the resets are timed inputs,
# and then fills the rows. The hclk tree was balanced against clk on estimated wires, and routing
# moves the two by some tens of ps.
set step $::env(ECO_STEP)
if {$step eq "func"} {
  read_db $level_dir/7_route.odb
  set stage 8_1_eco
  set sdc $::env(SDC_FILE)
} else {
  read_db $level_dir/8_1_eco.odb
  set stage 8_eco
  set sdc $test_sdc
}
set ::sdc_scan_enable_free 1
set ::clock_tree_built 1
read_sdc $sdc
if {$step eq "func"} {
  source flow/top_exceptions.tcl
} else {
  # The capture constraints leave rst_n without a bound, and the hold repair of the top's reset
  # synchronizers once put 190 ps of hold buffers on the trunk that also feeds the slices, past
  # the functional bound at their rst_n pins. That bound is kept here, so the repair buffers the
  # branches instead.
  set_max_delay -ignore_clock_latency $slice_reset_bound -to [get_pins {u_slice*/rst_n}]
}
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
detailed_route -output_drc $report_dir/${stage}_cleanup_drc.rpt -bottom_routing_layer $bottom_layer \
  -top_routing_layer $top_layer -verbose 1

# TIMING ON THE ROUTED WIRES
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $level_dir/${stage}_before.spef
read_spef $level_dir/${stage}_before.spef
report_worst_slack -max > $report_dir/${stage}_setup_before.txt
report_worst_slack -min > $report_dir/${stage}_hold_before.txt
report_checks -path_delay min -group_path_count 200 -format end > $report_dir/${stage}_hold_ends_before.txt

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

# FUNCTIONAL SETUP AFTER THE TEST HOLD
# The capture pass does not see the functional period, and its hold buffers once left an AHB input
# path 2.3 ps short at SS. Cells on such paths are sized up under the functional constraints,
# with no buffer added or taken out, so that the hold buffers stay.
if {$step ne "func"} {
  read_sdc $::env(SDC_FILE)
  source flow/top_exceptions.tcl
  set_propagated_clock [all_clocks]
  repair_timing -setup -setup_margin $eco_setup_margin -skip_buffering -skip_buffer_removal -skip_pin_swap
  read_sdc $sdc
  set_max_delay -ignore_clock_latency $slice_reset_bound -to [get_pins {u_slice*/rst_n}]
  set_propagated_clock [all_clocks]
  report_worst_slack -min > $report_dir/${stage}_hold_after_setup.txt
}
detailed_placement
check_placement

# Nets whose pins moved or changed lose their wires and are routed again.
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
global_route -end_incremental -congestion_report_file $report_dir/${stage}_congestion.rpt

# DETAILED ROUTE
detailed_route -output_drc $report_dir/${stage}_drc.rpt -bottom_routing_layer $bottom_layer \
  -top_routing_layer $top_layer -verbose 1

# Nets named at a marker that a call leaves lose their wires and are routed afresh, up to three times.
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
  set names [marked_nets $report_dir/${stage}_drc.rpt]
  if {![llength $names]} break
  puts "eco: round $round routes [llength $names] nets afresh"
  foreach name $names {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  detailed_route -output_drc $report_dir/${stage}_drc.rpt -bottom_routing_layer $bottom_layer \
    -top_routing_layer $top_layer -verbose 1
}
check_antennas -report_file $report_dir/${stage}_antennas.txt
run_hooks after_eco

# FILL
# The bands under the slice pin edges were kept free of cells for routing. Fill has no pins, and
# without it the n-wells of the strip rows break apart there and reach no tap, so the bands'
# blockages go before fill.
if {$step ne "func"} {
  foreach blockage [$block getBlockages] {
    odb::dbBlockage_destroy $blockage
  }
  filler_placement $fill_cells
  global_connect
  check_placement
}

write_db $level_dir/$stage.odb
write_def $level_dir/$stage.def
