# Placement moves the flops a long way after the chains were stitched on the first, wire-length
# only placement, and the clock tree then sorts them into leaf nets. Each chain keeps its flops, its
# clock domains and its lockup latches, and each domain's run of flops is ordered again: nearest
# neighbour from where the run starts, then exchanges of reversed stretches (2-opt) within a window.
# A link is charged for the clock skew that its shift hold check would lose, so that the chain
# keeps to one leaf net, steps to leaves that branch off close by, or steps to one clocked earlier.
source flow/scan_domains.tcl

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set short_link_cost [expr {round($scan_short_link_cost * $dbu)}]

proc position {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
  lassign $a ax ay
  lassign $b bx by
  expr {abs($ax - $bx) + abs($ay - $by)}
}

proc link_cost {a b} {
  expr {[distance [position $a] [position $b]] + [skew_cost $a $b]}
}

# Early and late arrival, in ps, of the clock's rising edge at a pin in the hold corner
proc clock_arrival {name} {
  set pin [get_pins $name]
  with_output_to_variable text [list report_arrival {*}$::hold_scene -digits 3 $pin]
  if {![regexp {\(\S+ \^\) r (-?[\d.]+):(-?[\d.]+)} $text -> early late]} {
    error "scan order: no clock arrival at $name"
  }
  list $early $late
}

# Driver pins from a leaf net up to the clock port, through buffers and clock gates
proc tree_path {net} {
  set pins {}
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq "" || [$driver getTypeName] eq "dbBTerm"} break
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set input CLK
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set input A
    } else {
      break
    }
    lappend pins [$driver getName]
    set net [[$inst findITerm $input] getNet]
    if {$net eq "NULL"} break
  }
  return $pins
}

# Pessimism removed at the last driver pin that both leaves share
proc common_credit {launch_leaf capture_leaf} {
  set up [dict get $::tree_path_of $launch_leaf]
  foreach pin [dict get $::tree_path_of $capture_leaf] {
    if {$pin in $up} {
      return [dict get $::pin_credit $pin]
    }
  }
  return 0.0
}

# Clock term of the shift hold check from launch to capture: the launch's early arrival less the
# capture's late one, plus the credit at the common pin. A link that loses more than
# scan_skew_allowance is charged scan_short_link_cost, about the wire of the hold buffer it will get.
proc clock_term {launch capture} {
  set pair "[dict get $::leaf_of $launch],[dict get $::leaf_of $capture]"
  if {![dict exists $::credit_of_pair $pair]} {
    dict set ::credit_of_pair $pair [common_credit [dict get $::leaf_of $launch] [dict get $::leaf_of $capture]]
  }
  expr {[dict get $::early_of $launch] - [dict get $::late_of $capture] + [dict get $::credit_of_pair $pair]}
}

proc skew_cost {launch capture} {
  expr {-[clock_term $launch $capture] > $::scan_skew_allowance ? $::short_link_cost : 0}
}

proc short_links {flops} {
  set count 0
  foreach one [lrange $flops 0 end-1] other [lrange $flops 1 end] {
    if {-[clock_term $one $other] > $::scan_skew_allowance} {
      incr count
    }
  }
  return $count
}

# The SI net that the scan input feeds, found forwards from the port through its buffers, since the
# chain file holds the order of the last run of this step and not that of the placed database.
proc chain_head {members in_port} {
  set elements {}
  foreach flop $members {
    dict set elements [$flop getName] 1
  }
  set heads {}
  set nets [list [[[ord::get_db_block] findBTerm $in_port] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      } elseif {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SI" &&
          [dict exists $elements [$inst getName]]} {
        lappend heads $net
      }
    }
  }
  if {[llength $heads] != 1} {
    error "scan order: $in_port feeds [llength $heads] flops of its chain"
  }
  return [lindex $heads 0]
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
# from the current x until the x distance alone exceeds the best found. Ties go by name, so that the
# order does not depend on the chain file, which this step rewrites.
proc nearest_order {flops start} {
  set items {}
  foreach flop $flops {
    lassign [position $flop] x y
    lappend items [list $x $y $flop [$flop getName]]
  }
  set items [lsort -integer -index 0 [lsort -index 3 $items]]
  set order {}
  lassign $start cx cy
  set current ""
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
      if {$current ne ""} {
        set here [expr {$here + [skew_cost $current $flop]}]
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
      if {$current ne ""} {
        set here [expr {$here + [skew_cost $current $flop]}]
      }
      if {$best < 0 || $here < $best_distance} {
        set best $index
        set best_distance $here
      }
    }
    lassign [lindex $items $best] cx cy flop
    lappend order $flop
    set current $flop
    set items [lreplace $items $best $best]
  }
  return $order
}

# Running sums of the skew cost along the order, each link read forwards and backwards
proc skew_sums {order} {
  set forward {0}
  set backward {0}
  set ahead 0
  set back 0
  foreach one [lrange $order 0 end-1] other [lrange $order 1 end] {
    set ahead [expr {$ahead + [skew_cost $one $other]}]
    set back [expr {$back + [skew_cost $other $one]}]
    lappend forward $ahead
    lappend backward $back
  }
  list $forward $backward
}

# A stretch is reversed where that lowers the cost of the two links at its ends and of the links
# inside it, which are then read the other way. The first flop stays first. Where the run ends on a
# fixed point, the tail may be reversed as well, which chooses the flop that leads out to it.
proc two_opt {order window finish} {
  set count [llength $order]
  lassign [skew_sums $order] forward backward
  for {set pass 0} {$pass < 3} {incr pass} {
    set changed 0
    for {set i 1} {$i < $count - 1} {incr i} {
      set last [expr {min($count - 1, $i + $window)}]
      for {set j [expr {$i + 1}]} {$j < $last} {incr j} {
        set a [lindex $order [expr {$i - 1}]]
        set b [lindex $order $i]
        set c [lindex $order $j]
        set d [lindex $order [expr {$j + 1}]]
        set inner_before [expr {[lindex $forward $j] - [lindex $forward $i]}]
        set inner_after [expr {[lindex $backward $j] - [lindex $backward $i]}]
        if {[link_cost $a $b] + [link_cost $c $d] + $inner_before >
            [link_cost $a $c] + [link_cost $b $d] + $inner_after} {
          set order [lreplace $order $i $j {*}[lreverse [lrange $order $i $j]]]
          lassign [skew_sums $order] forward backward
          set changed 1
        }
      }
    }
    if {$finish ne ""} {
      set tail [lindex $order end]
      set best_gain 0
      set best_start 0
      for {set i 1} {$i < $count - 1} {incr i} {
        set a [lindex $order [expr {$i - 1}]]
        set b [lindex $order $i]
        set gain [expr {[link_cost $a $b] + [distance [position $tail] $finish] + [lindex $forward end] -
          [lindex $forward $i] - [link_cost $a $tail] - [distance [position $b] $finish] -
          [lindex $backward end] + [lindex $backward $i]}]
        if {$gain > $best_gain} {
          set best_gain $gain
          set best_start $i
        }
      }
      if {$best_start} {
        set order [lreplace $order $best_start end {*}[lreverse [lrange $order $best_start end]]]
        lassign [skew_sums $order] forward backward
        set changed 1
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

# CLOCK ARRIVALS
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set hold_scene [expr {[llength $corners] > 1 ? [list -scene $scan_hold_corner] : {}}]
set leaf_of {}
set early_of {}
set late_of {}
set tree_path_of {}
set pin_credit {}
set credit_of_pair {}
foreach line $chain_lines {
  foreach name [lrange $line 5 end] {
    set flop [$block findInst $name]
    if {$flop eq "NULL"} {
      error "scan order: $name of chain [lindex $line 1] is missing"
    }
    set clock_pin [$flop findITerm CLK]
    set leaf [[$clock_pin getNet] getName]
    dict set leaf_of $flop $leaf
    lassign [clock_arrival [$clock_pin getName]] early late
    dict set early_of $flop $early
    dict set late_of $flop $late
    if {![dict exists $tree_path_of $leaf]} {
      set pins [tree_path [$clock_pin getNet]]
      dict set tree_path_of $leaf $pins
      foreach pin $pins {
        if {![dict exists $pin_credit $pin]} {
          lassign [clock_arrival $pin] early late
          dict set pin_credit $pin [expr {$late - $early}]
        }
      }
    }
  }
}
puts "scan order: [dict size $early_of] flops on [dict size $tree_path_of] leaf nets, clock arrivals at $scan_hold_corner"

set scan_domain {}
set old_inputs {}
set rewired {}
set before_total 0
set after_total 0
set before_leaf_links 0
set after_leaf_links 0
set before_short_links 0
set after_short_links 0
file mkdir $level_dir/reports
set link_report [open $level_dir/reports/5_cts_scan_links.tsv w]
puts $link_report "chain\tlaunch\tcapture\tsame_leaf\tclock_term_ps"
foreach line $chain_lines {
  lassign $line word chain in_port out_port count
  set members {}
  foreach name [lrange $line 5 end] {
    set flop [$block findInst $name]
    lappend members $flop
    dict set scan_domain $flop [clock_root [[$flop findITerm CLK] getNet]]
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

  # CHAIN END
  # The top gates every scan output, and a slice chain ends on its own latch.
  regexp {\[(\d+)\]} $out_port -> bit
  set chain_end [$block findInst "scan_out_gate_$bit"]
  set end_pin A
  if {$chain_end eq "NULL"} {
    set chain_end [$block findInst "scan_lockup_${chain}_end"]
    set end_pin D
  }
  if {$chain_end eq "NULL"} {
    error "scan order: $out_port has neither an output gate nor an end latch"
  }
  dict set old_inputs [[$chain_end findITerm $end_pin] getNet] 1

  # NEW ORDER
  set head_net [chain_head $members $in_port]
  lassign [[$block findBTerm $in_port] getFirstPinLocation] found start_x start_y
  set start [list $start_x $start_y]
  set order {}
  set ordered_runs {}
  foreach run $runs {
    set finish [expr {[llength $ordered_runs] == [llength $runs] - 1 ? [position $chain_end] : ""}]
    set run_order [two_opt [nearest_order $run $start] 60 $finish]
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
  [$chain_end findITerm $end_pin] connect $previous_net

  set before [chain_length $members]
  set after [chain_length $order]
  set before_total [expr {$before_total + $before}]
  set after_total [expr {$after_total + $after}]
  set before_leaves [leaf_links $members]
  set after_leaves [leaf_links $order]
  incr before_leaf_links $before_leaves
  incr after_leaf_links $after_leaves
  set before_short 0
  foreach run $runs {
    incr before_short [short_links $run]
  }
  set after_short 0
  foreach run $ordered_runs {
    incr after_short [short_links $run]
    foreach one [lrange $run 0 end-1] other [lrange $run 1 end] {
      puts $link_report [format "%d\t%s\t%s\t%d\t%.2f" $chain [$one getName] [$other getName] \
        [expr {[dict get $leaf_of $one] eq [dict get $leaf_of $other]}] [clock_term $one $other]]
    }
  }
  incr before_short_links $before_short
  incr after_short_links $after_short
  puts [format "scan order: chain %d, %d flops in %d runs, before %.0f um, %d links between leaves, %d short of\
    the skew allowance, after %.0f um, %d and %d" $chain [llength $order] [llength $ordered_runs] \
    [expr {$before / double($dbu)}] $before_leaves $before_short [expr {$after / double($dbu)}] $after_leaves $after_short]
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
close $link_report
puts [format "scan order: before %.0f um of chain links, %d links between leaves, %d short of the skew allowance,\
  after %.0f um, %d and %d, %d idle buffers removed" [expr {$before_total / double($dbu)}] $before_leaf_links \
  $before_short_links [expr {$after_total / double($dbu)}] $after_leaf_links $after_short_links $removed]

set file [open $chain_file w]
puts $file [join $rewired "\n"]
close $file
