source flow/load.tcl

# START DATABASE
# The routed 1.0 database must write the DEF whose checksum 1.0 recorded, or nothing is changed.
read_db $::env(START_DB)
set block [ord::get_db_block]
set report_dir $level_dir/reports
file mkdir $report_dir
write_def $level_dir/start.def
set start_sum [lindex [exec sha256sum $level_dir/start.def] 0]
if {$start_sum ne $::env(START_DEF_SHA256)} {
  puts "eco: the start database writes a DEF with sha256 $start_sum, not the recorded $::env(START_DEF_SHA256)"
  exit 1
}
file delete $level_dir/start.def
puts "eco: start database matches the recorded 1.0 DEF"

# scan_en is held as sign-off holds it in each mode, since the ECO changes no scan path.
set ::sdc_reset_removal 1
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_routing_layers -signal $routing_layers -clock $clock_routing_layers
lassign [split $routing_layers -] bottom_layer top_layer
run_hooks after_read_sdc

# Timing of the start, on its extracted wires, for the comparison after the change
proc report_slack {report_dir stage} {
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $report_dir/9_eco_$stage.spef
  read_spef $report_dir/9_eco_$stage.spef
  foreach corner $::corners {
    set options [expr {[llength $::corners] > 1 ? [list -scenes $corner] : {}}]
    report_checks -path_delay max {*}$options -format slack_only > $report_dir/9_eco_setup_${stage}_$corner.txt
    report_checks -path_delay min {*}$options -format slack_only > $report_dir/9_eco_hold_${stage}_$corner.txt
  }
  file delete $report_dir/9_eco_$stage.spef
}
report_slack $report_dir before

# PATCH
# Names from the netlist may carry brackets that the database keeps escaped.
proc find_object {kind name} {
  set block [ord::get_db_block]
  foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
    set object [$block find$kind $candidate]
    if {$object ne "NULL"} {
      return $object
    }
  }
  puts "eco: no $kind $name"
  exit 1
}

set new_cells {}
set touched_nets {}

proc eco_net {name} {
  odb::dbNet_create [ord::get_db_block] $name
}

proc eco_cell {name master pins} {
  set cell [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  foreach {pin net_name} $pins {
    set net [find_object Net $net_name]
    [$cell findITerm $pin] connect $net
    lappend ::touched_nets $net
  }
  lappend ::new_cells $cell
}

proc eco_move {instance pin net_name} {
  set iterm [[find_object Inst $instance] findITerm $pin]
  lappend ::touched_nets [$iterm getNet]
  $iterm disconnect
  set net [find_object Net $net_name]
  $iterm connect $net
  lappend ::touched_nets $net
}

# A cell that lost every load goes, and so does its output net.
proc eco_remove {instance} {
  set cell [find_object Inst $instance]
  foreach iterm [$cell getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    lappend ::touched_nets $net
  }
  odb::dbInst_destroy $cell
}

global_route -start_incremental
source $::env(PATCH_TCL)

# PLACEMENT
# Each new cell takes the run of fill cells nearest to the middle of the cells that it connects, so
# that no placed cell moves. Only the fill cells under it are taken out.
set fill_runs {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_SPACER"} continue
  lassign [$inst getLocation] x y
  dict lappend fill_runs $y [list $x [[$inst getMaster] getWidth] $inst]
}
set runs {}
dict for {y fills} $fill_runs {
  set run {}
  foreach fill [lsort -integer -index 0 $fills] {
    lassign $fill x width inst
    if {[llength $run] > 0 && [lindex $run end 0] + [lindex $run end 1] != $x} {
      lappend runs [list $y $run]
      set run {}
    }
    lappend run $fill
  }
  lappend runs [list $y $run]
}

# The middle is found for all new cells together: each moves to the mean place of the cells it
# connects, the new ones where they stand, a few times over.
proc connected_cells {cell} {
  set others {}
  foreach iterm [$cell getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    foreach other [$net getITerms] {
      if {[$other getInst] ne $cell} {
        lappend others [$other getInst]
      }
    }
  }
  return $others
}

# A new cell that connects only new cells starts at the middle of all the cells the patch touches.
set place {}
set all_xs {}
set all_ys {}
foreach cell $new_cells {
  set xs {}
  set ys {}
  foreach inst [connected_cells $cell] {
    if {[lsearch -exact $new_cells $inst] >= 0} continue
    lassign [$inst getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  lappend all_xs {*}$xs
  lappend all_ys {*}$ys
  if {[llength $xs] > 0} {
    dict set place $cell [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
      [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
  }
}
set middle [list [expr {[tcl::mathop::+ {*}$all_xs] / [llength $all_xs]}] \
  [expr {[tcl::mathop::+ {*}$all_ys] / [llength $all_ys]}]]
foreach cell $new_cells {
  if {![dict exists $place $cell]} {
    dict set place $cell $middle
  }
}
for {set round 0} {$round < 8} {incr round} {
  foreach cell $new_cells {
    set xs {}
    set ys {}
    foreach inst [connected_cells $cell] {
      if {[dict exists $place $inst]} {
        lassign [dict get $place $inst] x y
      } else {
        lassign [$inst getLocation] x y
      }
      lappend xs $x
      lappend ys $y
    }
    dict set place $cell [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
      [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
  }
}

set removed_fill {}
foreach cell $new_cells {
  lassign [dict get $place $cell] want_x want_y
  set width [[$cell getMaster] getWidth]
  set best -1
  set best_distance 0
  for {set index 0} {$index < [llength $runs]} {incr index} {
    lassign [lindex $runs $index] y run
    set run_x [lindex $run 0 0]
    set run_width [expr {[lindex $run end 0] + [lindex $run end 1] - $run_x}]
    if {$run_width < $width} continue
    set x [expr {max($run_x, min($want_x, $run_x + $run_width - $width))}]
    set distance [expr {abs($x - $want_x) + abs($y - $want_y)}]
    if {$best < 0 || $distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
  }
  if {$best < 0} {
    puts "eco: no free run for [$cell getName]"
    exit 1
  }
  lassign [lindex $runs $best] y run
  set x [expr {max([lindex $run 0 0], min($want_x, [lindex $run end 0] + [lindex $run end 1] - $width))}]
  set kept_before {}
  set kept_after {}
  set start_x ""
  foreach fill $run {
    lassign $fill fill_x fill_width inst
    if {$fill_x + $fill_width <= $x && $start_x eq ""} {
      lappend kept_before $fill
    } elseif {$start_x eq "" || $fill_x < $start_x + $width} {
      if {$start_x eq ""} {
        set start_x $fill_x
        set orient [$inst getOrient]
      }
      lappend removed_fill [$inst getName]
      odb::dbInst_destroy $inst
    } else {
      lappend kept_after $fill
    }
  }
  $cell setOrient $orient
  $cell setLocation $start_x $y
  $cell setPlacementStatus PLACED
  set runs [lreplace $runs $best $best]
  foreach part [list $kept_before $kept_after] {
    if {[llength $part] > 0} {
      lappend runs [list $y $part]
    }
  }
  puts "eco: [$cell getName] at ([expr {$start_x / 1000.0}], [expr {$y / 1000.0}]) um,\
    [expr {$best_distance / 1000.0}] um from the middle of its pins' cells"
}
puts "eco: [llength $new_cells] cells added, [llength $removed_fill] fill cells taken out"
check_placement

# ROUTING
# Every net that gained, lost or moved a pin is routed again.
set rerouted {}
foreach net [lsort -unique $touched_nets] {
  if {[catch {$net getName}]} continue
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    odb::dbNet_destroy $net
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  lappend rerouted [$net getName]
}
puts "eco: [llength $rerouted] nets routed again"
global_route -end_incremental -congestion_report_file $report_dir/9_eco_congestion.rpt
detailed_route -output_drc $report_dir/9_eco_drc.rpt -bottom_routing_layer $bottom_layer \
  -top_routing_layer $top_layer -verbose 1
check_antennas -report_file $report_dir/9_eco_antennas.txt

# FILL
filler_placement $fill_cells
global_connect
check_placement

# REPAIR
set eco_setup_margin 15                   ;# ps
# Where the new logic misses setup or hold on its routed wires, only the new cells and nets change:
# every 1.0 cell is held with dont_touch, and the fill cells make room while the new ones are
# legalized, with all other cells locked.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $report_dir/9_eco_routed.spef
read_spef $report_dir/9_eco_routed.spef
file delete $report_dir/9_eco_routed.spef
set setup_worst [worst_slack -max]
set hold_worst [worst_slack -min]
puts "eco: after routing, worst setup [format %.2f $setup_worst], worst hold [format %.2f $hold_worst]"
set repaired {}
set repair_cells 0
if {$setup_worst < 0 || $hold_worst < 0} {
  set held {}
  foreach inst [$block getInsts] {
    if {[lsearch -exact $new_cells $inst] >= 0 || [[$inst getMaster] getType] eq "CORE_SPACER"} continue
    $inst setDoNotTouch 1
    lappend held $inst
  }
  remove_fillers
  set before [dict create]
  foreach net [$block getNets] {
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] [[$iterm getInst] getLocation]"
    }
    dict set before [$net getName] [lsort $pins]
  }
  set cells_before [llength [$block getInsts]]
  global_route -start_incremental
  # The margin stands for the difference between this session's timing and sign-off's.
  repair_timing -setup -hold -remap -setup_margin $eco_setup_margin -hold_margin $eco_hold_margin -verbose
  foreach inst $held {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setDoNotTouch 0
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
  check_placement
  foreach net [$block getNets] {
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] [[$iterm getInst] getLocation]"
    }
    set name [$net getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [lsort $pins]} continue
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    lappend repaired $name
  }
  set repair_cells [expr {[llength [$block getInsts]] - $cells_before}]
  puts "eco: repair added $repair_cells cells, [llength $repaired] nets routed again"
  global_route -end_incremental -congestion_report_file $report_dir/9_eco_repair_congestion.rpt
  detailed_route -output_drc $report_dir/9_eco_repair_drc.rpt -bottom_routing_layer $bottom_layer \
    -top_routing_layer $top_layer -verbose 1
  check_antennas -report_file $report_dir/9_eco_repair_antennas.txt
  filler_placement $fill_cells
  global_connect
  check_placement
}

# TIMING AFTER
report_slack $report_dir after
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/9_eco_electrical.txt

set file [open $report_dir/9_eco_changes.txt w]
puts $file "cells_added [expr {[llength $new_cells] + $repair_cells}]"
puts $file "patch_cells [llength $new_cells]"
puts $file "repair_cells $repair_cells"
puts $file "fill_removed [llength $removed_fill]"
puts $file "nets_rerouted [llength [lsort -unique [concat $rerouted $repaired]]]"
foreach name [lsort -unique [concat $rerouted $repaired]] {
  puts $file "net $name"
}
close $file

write_db $level_dir/9_eco.odb
write_def $level_dir/9_eco.def
