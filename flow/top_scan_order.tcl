# Placement moves the flops a long way after the chains were stitched on the first, wire-length
# only placement, and the clock tree then sorts them into leaf nets. Each chain keeps its flops, its
# clock domains and its lockup latches, and each domain's run of flops is ordered again: nearest
# neighbour from where the run starts, then exchanges of reversed stretches (2-opt) within a window.
# A link between two leaf nets is charged scan_leaf_penalty on top of its length. Neighbours on one
# leaf share the whole clock path, so their shift path needs no hold buffer, while a link between
# leaves loses the derate of both branches and needed one almost every time.
source flow/scan_domains.tcl

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set leaf_penalty [expr {round($scan_leaf_penalty * $dbu)}]

proc position {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
  lassign $a ax ay
  lassign $b bx by
  expr {abs($ax - $bx) + abs($ay - $by)}
}

proc link_cost {a b a_leaf b_leaf} {
  expr {[distance $a $b] + ($a_leaf eq $b_leaf ? 0 : $::leaf_penalty)}
}

proc chain_length {flops} {
  set total 0
  set previous ""
  foreach flop $flops {
    set here [position $flop]
    if {$previous ne ""} {
      set total [expr {$total + [distance $previous $here]}]
    }
    set previous $here
  }
  return $total
}

# Nearest neighbour from the start point. The flops are kept sorted by x, and the search walks out
# from the current x until the x distance alone exceeds the best found.
proc nearest_order {flops start} {
  set items {}
  foreach flop $flops {
    lassign [position $flop] x y
    lappend items [list $x $y $flop]
  }
  set items [lsort -integer -index 0 $items]
  set order {}
  lassign $start cx cy
  set current_leaf ""
  while {[llength $items]} {
    set low 0
    set high [llength $items]
    while {$low < $high} {
      set middle [expr {($low + $high) / 2}]
      if {[lindex $items $middle 0] < $cx} {
        set low [expr {$middle + 1}]
      } else {
        set high $middle
      }
    }
    set best -1
    set best_distance 0
    for {set index $low} {$index < [llength $items]} {incr index} {
      lassign [lindex $items $index] x y flop
      if {$best >= 0 && $x - $cx > $best_distance} break
      set here [expr {abs($x - $cx) + abs($y - $cy)}]
      if {$current_leaf ne "" && [dict get $::leaf_of $flop] ne $current_leaf} {
        incr here $::leaf_penalty
      }
      if {$best < 0 || $here < $best_distance} {
        set best $index
        set best_distance $here
      }
    }
    for {set index [expr {$low - 1}]} {$index >= 0} {incr index -1} {
      lassign [lindex $items $index] x y flop
      if {$best >= 0 && $cx - $x > $best_distance} break
      set here [expr {abs($x - $cx) + abs($y - $cy)}]
      if {$current_leaf ne "" && [dict get $::leaf_of $flop] ne $current_leaf} {
        incr here $::leaf_penalty
      }
      if {$best < 0 || $here < $best_distance} {
        set best $index
        set best_distance $here
      }
    }
    lassign [lindex $items $best] cx cy flop
    lappend order $flop
    set current_leaf [dict get $::leaf_of $flop]
    set items [lreplace $items $best $best]
  }
  return $order
}

# A stretch is reversed where that lowers the cost of the two links at its ends. The first flop
# stays first.
proc two_opt {order window} {
  set points [lmap flop $order {position $flop}]
  set leaves [lmap flop $order {dict get $::leaf_of $flop}]
  set count [llength $order]
  for {set pass 0} {$pass < 3} {incr pass} {
    set changed 0
    for {set i 1} {$i < $count - 1} {incr i} {
      set last [expr {min($count - 1, $i + $window)}]
      for {set j [expr {$i + 1}]} {$j < $last} {incr j} {
        set a [lindex $points [expr {$i - 1}]]
        set b [lindex $points $i]
        set c [lindex $points $j]
        set d [lindex $points [expr {$j + 1}]]
        set a_leaf [lindex $leaves [expr {$i - 1}]]
        set b_leaf [lindex $leaves $i]
        set c_leaf [lindex $leaves $j]
        set d_leaf [lindex $leaves [expr {$j + 1}]]
        if {[link_cost $a $b $a_leaf $b_leaf] + [link_cost $c $d $c_leaf $d_leaf] >
            [link_cost $a $c $a_leaf $c_leaf] + [link_cost $b $d $b_leaf $d_leaf]} {
          set order [lreplace $order $i $j {*}[lreverse [lrange $order $i $j]]]
          set points [lreplace $points $i $j {*}[lreverse [lrange $points $i $j]]]
          set leaves [lreplace $leaves $i $j {*}[lreverse [lrange $leaves $i $j]]]
          set changed 1
        }
      }
    }
    if {!$changed} break
  }
  return $order
}

proc leaf_links {flops} {
  set count 0
  foreach one [lrange $flops 0 end-1] other [lrange $flops 1 end] {
    if {[dict get $::leaf_of $one] ne [dict get $::leaf_of $other]} {
      incr count
    }
  }
  return $count
}

proc is_first_stage {flop} {
  if {[string match $::synchronizer_first_stage [$flop getName]]} {
    return 1
  }
  set net [[$flop findITerm D] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  set driver [driver_of $net]
  if {$driver eq ""} {
    return 0
  }
  if {[$driver getTypeName] eq "dbBTerm"} {
    return 1
  }
  set source [$driver getInst]
  if {[dict exists $::scan_domain $source]} {
    return [expr {[dict get $::scan_domain $source] ne [dict get $::scan_domain $flop]}]
  }
  return 0
}

proc qn_net {flop} {
  set net [[$flop findITerm QN] getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$flop getName]_QN"]
    [$flop findITerm QN] connect $net
  }
  return $net
}

# READ THE CHAINS
set chain_file $level_dir/scan_chains.txt
set file [open $chain_file]
set chain_lines [split [string trim [read $file]] "\n"]
close $file

set scan_domain {}
set leaf_of {}
set old_inputs {}
set rewired {}
set before_total 0
set after_total 0
set before_leaf_links 0
set after_leaf_links 0
foreach line $chain_lines {
  lassign $line word chain in_port out_port count
  set members {}
  foreach name [lrange $line 5 end] {
    set flop [$block findInst $name]
    if {$flop eq "NULL"} {
      error "scan order: $name of chain $chain is missing"
    }
    lappend members $flop
    set clock_net [[$flop findITerm CLK] getNet]
    dict set scan_domain $flop [clock_root $clock_net]
    dict set leaf_of $flop [$clock_net getName]
    dict set old_inputs [[$flop findITerm SI] getNet] 1
  }
  if {[llength $members] != $count} {
    error "scan order: chain $chain lists $count flops but names [llength $members]"
  }

  # Runs of one domain, in the order that the chain passes them
  set runs {}
  set run {}
  foreach flop $members {
    if {[llength $run] && [dict get $scan_domain [lindex $run end]] ne [dict get $scan_domain $flop]} {
      lappend runs $run
      set run {}
    }
    lappend run $flop
  }
  lappend runs $run

  # NEW ORDER
  set head_net [[[lindex $members 0] findITerm SI] getNet]
  lassign [[$block findBTerm $in_port] getFirstPinLocation] found start_x start_y
  set start [list $start_x $start_y]
  set order {}
  set ordered_runs {}
  foreach run $runs {
    set run_order [two_opt [nearest_order $run $start] 60]
    lappend ordered_runs $run_order
    set order [concat $order $run_order]
    set start [position [lindex $run_order end]]
  }

  # A first stage at the end trades places with the nearest flop before it that is none.
  set last_run [lindex $ordered_runs end]
  for {set index [expr {[llength $last_run] - 2}]} {$index >= 0 && [is_first_stage [lindex $last_run end]]} {incr index -1} {
    set candidate [lindex $last_run $index]
    if {![is_first_stage $candidate]} {
      set last_run [lreplace $last_run $index $index [lindex $last_run end]]
      set last_run [lreplace $last_run end end $candidate]
    }
  }
  if {[is_first_stage [lindex $last_run end]]} {
    error "scan order: chain $chain can only end on a first stage"
  }
  set ordered_runs [lreplace $ordered_runs end end $last_run]
  set order [concat {*}$ordered_runs]

  # REWIRE
  # Every SI and the lockup latches are connected again. The chain keeps its scan input net and
  # its output gate. Each latch is put midway between the two chain ends that it joins, and joins
  # the clock leaf of the first.
  set previous_net $head_net
  set boundary 0
  foreach run $ordered_runs {
    if {$boundary > 0} {
      set latch [$block findInst "scan_lockup_${chain}_[expr {$boundary - 1}]"]
      if {$latch eq "NULL"} {
        error "scan order: chain $chain has no lockup latch $boundary"
      }
      set previous [lindex $ordered_runs [expr {$boundary - 1}] end]
      [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
      [$latch findITerm D] connect $previous_net
      dict set old_inputs [[$latch findITerm D] getNet] 1
      set previous_net [[$latch findITerm Q] getNet]
      lassign [position $previous] x0 y0
      lassign [position [lindex $run 0]] x1 y1
      set box [$latch getBBox]
      $latch setLocation [expr {($x0 + $x1 - [$box dx]) / 2}] [expr {($y0 + $y1 - [$box dy]) / 2}]
      $latch setPlacementStatus PLACED
    }
    foreach flop $run {
      [$flop findITerm SI] connect $previous_net
      set previous_net [qn_net $flop]
    }
    incr boundary
  }
  regexp {\[(\d+)\]} $out_port -> bit
  set gate [$block findInst "scan_out_gate_$bit"]
  if {$gate eq "NULL"} {
    error "scan order: $out_port has no output gate"
  }
  [$gate findITerm A] connect $previous_net

  set before [chain_length $members]
  set after [chain_length $order]
  set before_total [expr {$before_total + $before}]
  set after_total [expr {$after_total + $after}]
  set before_leaves [leaf_links $members]
  set after_leaves [leaf_links $order]
  incr before_leaf_links $before_leaves
  incr after_leaf_links $after_leaves
  puts [format "scan order: chain %d, %d flops in %d runs, %.0f um and %d links between leaves before,\
    %.0f um and %d after" $chain [llength $order] [llength $ordered_runs] [expr {$before / double($dbu)}] \
    $before_leaves [expr {$after / double($dbu)}] $after_leaves]
  lappend rewired "chain $chain $in_port $out_port [llength $order] [lmap flop $order {$flop getName}]"
}

# BUFFERS LEFT WITHOUT LOADS
# Buffers that fed only a moved SI now drive nothing, and go, back along the nets that fed them.
# Only the nets that held an SI or a latch input are looked at, so that no clock buffer goes.
set removed 0
set gone {}
set nets [dict keys $old_inputs]
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  if {[dict exists $gone $net]} continue
  if {[llength [$net getBTerms]] || [llength [$net getITerms]] != 1} continue
  set driver [lindex [$net getITerms] 0]
  set inst [$driver getInst]
  if {![$driver isOutputSignal] || ![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} continue
  set input [[$inst findITerm A] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  dict set gone $net 1
  incr removed
  if {$input ne "NULL"} {
    lappend nets $input
  }
}
puts [format "scan order: %.0f um of chain links and %d links between leaves before, %.0f um and %d after,\
  %d idle buffers removed" [expr {$before_total / double($dbu)}] $before_leaf_links \
  [expr {$after_total / double($dbu)}] $after_leaf_links $removed]

set file [open $chain_file w]
puts $file [join $rewired "\n"]
close $file
