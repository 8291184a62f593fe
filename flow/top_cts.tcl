source flow/load.tcl

read_db $level_dir/4_place.odb
set ::sdc_scan_enable_free 1
read_sdc $::env(SDC_FILE)
source flow/top_exceptions.tcl
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $::env(DONT_USE)
set_routing_layers -signal $routing_layers -clock $clock_routing_layers
run_hooks after_read_sdc

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# PORT BUFFERS
buffer_ports -inputs -outputs

# MEMORIES OFF THE TREE
# The builder puts macros on a tree of their own, which clocked the memories well before their
# registers. Their clock pins come off here and join the register tree once it stands.
set memory_pins {}
foreach name [list $timer_macro $staging_macro] {
  set pin [[$block findInst $name] findITerm $memory_clock_pin]
  lappend memory_pins $pin
  $pin disconnect
}

# TREES
# The slices stay on the tree. Their views carry the insertion delay of their own trees, and the
# builder reaches their clock pins that much ahead of the registers of the top.
clock_tree_synthesis -root_buf $clock_buffer -buf_list $clock_buffer -max_skew $max_skew
run_hooks after_clock_tree

# MEMORIES ON THE REGISTER TREE
# Each memory joins the leaf net of the ungated clk tree whose buffer stands nearest its pin.
proc tree_leaves {port_net buffer} {
  set leaves {}
  set nets [list $port_net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set leaf 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] && ![$iterm isClocked]} continue
      set inst [$iterm getInst]
      if {[[$inst getMaster] getName] eq $buffer} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
        }
      } else {
        set leaf 1
      }
    }
    if {$leaf && $net ne $port_net} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set leaves [tree_leaves [[$block findBTerm $clock_port] getNet] $clock_buffer]
if {![llength $leaves]} {
  error "clock: no leaf nets on the $clock_port tree"
}
foreach pin $memory_pins {
  lassign [centre [$pin getBBox]] pin_x pin_y
  set best ""
  foreach net $leaves {
    set driver [[$net getFirstOutput] getInst]
    lassign [centre [$driver getBBox]] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  $pin connect $best
  puts "clock: [[$pin getInst] getName] on [$best getName],\
    [format %.1f [expr {$best_distance / double($dbu)}]] um from its buffer"

  # A memory far from its leaf buffer gets a buffer of its own beside that one, so that the long
  # wire to its pin does not slow the edges at the leaf's registers. The timer's pin, 55 um from
  # the nearest leaf, took the leaf's register slew to 60.9 ps at TT against 60.
  if {$best_distance > $memory_clock_reach * $dbu} {
    set driver [[$best getFirstOutput] getInst]
    lassign [centre [$driver getBBox]] x y
    set inst_name [[$pin getInst] getName]
    insert_buffer -buffer_cell $clock_buffer -load_pins [list $inst_name/$memory_clock_pin] \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name memory_clock_buffer -net_name memory_clock_net
    puts "clock: $inst_name behind a buffer of its own beside [$driver getName]"
  }
}

# SCAN ORDER
# The chains are ordered once the leaf nets stand, and before any hold repair.
source flow/scan_order.tcl
detailed_placement
check_placement

# BUDGETS AFTER THE TREE
# Port delays count from the registers' mean clock arrival once the tree stands.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source flow/top_exceptions.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# HCLK AGAINST CLK
# In shift and capture the tester drives clk and hclk from one clock, and paths between them are
# timed. The hclk tree is far shorter than that of clk, so buffers are put in at its root until the
# mean arrival of its registers is within half a buffer of that of clk at the slow corner.
set clk_mean [mean_clock_arrival $clock_port SS]
set root [lindex [[[$block findBTerm $fabric_clock_port] getNet] getITerms] 0]
lassign [centre [[$root getInst] getBBox]] root_x root_y
set location [list [expr {$root_x / double($dbu)}] [expr {$root_y / double($dbu)}]]
set hclk_buffers 0
set step 0.0
set gap [expr {$clk_mean - [mean_clock_arrival $fabric_clock_port SS]}]
while {$gap > $step / 2 && $hclk_buffers < 40} {
  insert_buffer -buffer_cell $fabric_clock_buffer -net [[[$block findBTerm $fabric_clock_port] getNet] getName] \
    -location $location -buffer_name ${fabric_clock_port}_delay -net_name ${fabric_clock_port}_delay
  incr hclk_buffers
  estimate_parasitics -placement
  set last $gap
  set gap [expr {$clk_mean - [mean_clock_arrival $fabric_clock_port SS]}]
  set step [expr {$last - $gap}]
}
if {$gap > $step / 2} {
  error "clock: $fabric_clock_port still [format %.1f $gap] ps ahead of $clock_port after $hclk_buffers buffers"
}
foreach corner $corners {
  puts "clock: $hclk_buffers buffers at the $fabric_clock_port root, $corner means $clock_port\
    [format %.1f [mean_clock_arrival $clock_port $corner]] ps, $fabric_clock_port\
    [format %.1f [mean_clock_arrival $fabric_clock_port $corner]] ps"
}
read_sdc $::env(SDC_FILE)
source flow/top_exceptions.tcl
set_propagated_clock [all_clocks]

set report_dir $level_dir/reports
file mkdir $report_dir
report_clock_latency > $report_dir/5_cts_latency.txt
source flow/clock_arrivals.tcl
write_clock_arrivals $report_dir/5_cts_clock_arrivals.tsv

# Clock of every register pin, so that each clock is reported on its own
set members [open $report_dir/5_cts_clock_pins.txt w]
foreach clock [all_clocks] {
  foreach pin [all_registers -clock_pins -clock $clock] {
    puts $members "[get_full_name $pin] [get_name $clock]"
  }
}
close $members

# SLICE BALANCE
# A slice's registers see its pin arrival plus the insertion delay that its view states. That sum
# should meet the mean arrival of the top's registers, which the port budgets of both levels share.
proc view_insertion {lib pin} {
  set file [open $lib]
  set text [read $file]
  close $file
  set start [string first "pin(\"$pin\")" $text]
  if {$start < 0 || ![regexp -start $start \
      {max_clock_tree_path\s*;\s*cell_rise\([^)]*\)\s*\{\s*values\("([-\d.]+)} $text -> insertion]} {
    return 0.0
  }
  return $insertion
}

set balance [open $report_dir/5_cts_slices.txt w]
puts $balance [format "%-8s %-10s %9s %10s %9s %10s %8s" corner slice pin view slice top offset]
foreach corner $corners {
  set libs [expr {[info exists ::env(MACRO_LIBS_$corner)] ? $::env(MACRO_LIBS_$corner) : $::env(MACRO_LIBS)}]
  set insertion [view_insertion [lsearch -inline $libs *$slice_master*] $slice_clock_pin]
  set top_mean [mean_clock_arrival $clock_port $corner]
  set options [expr {[llength $corners] > 1 ? [list -scene $corner] : {}}]
  for {set slice 0} {$slice < 4} {incr slice} {
    set pin u_slice$slice/$slice_clock_pin
    with_output_to_variable text [list report_arrival {*}$options -digits 3 [get_pins $pin]]
    if {![regexp {\(\S+ \^\) r (-?[\d.]+):(-?[\d.]+)} $text -> early late]} {
      error "clock: no arrival at $pin"
    }
    set arrival [expr {($early + $late) / 2}]
    set registers [expr {$arrival + $insertion}]
    puts $balance [format "%-8s %-10s %9.1f %10.1f %9.1f %10.1f %+8.1f" \
      $corner u_slice$slice $arrival $insertion $registers $top_mean [expr {$registers - $top_mean}]]
  }
}
close $balance
report_checks -path_delay min -group_path_count 3000 -format end > $report_dir/5_cts_hold_ends_before.txt
report_worst_slack -max > $report_dir/5_cts_setup_before.txt
report_worst_slack -min > $report_dir/5_cts_hold_before.txt

# TIMING REPAIR
# Both corners are loaded. Hold repair may use the delay cells, which give two to three times the
# delay of a BUFx2 for 40% more area, to keep hold buffers small.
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

write_db $level_dir/5_1_cts.odb
