# Chains are cut from one path through every scan flop, ordered by clock domain and then in a
# serpentine over horizontal bands, so that each chain covers one region of the die. At a change of
# clock domain inside a chain a DLLx1 lockup latch holds the data for half a cycle, and where
# end_latch names a cell another one ends each chain.
set block [ord::get_db_block]
set dbu [$block getDefUnits]

source flow/scan_domains.tcl

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}
set domain_of {}
foreach flop $flops {
  dict set domain_of $flop [clock_root [[$flop findITerm CLK] getNet]]
}

# A synchronizer's first stage must not end a chain, since its output would then leave the level.
# It is known by name, or by sampling a port or another domain directly.
proc first_stage {flop} {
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
  if {[dict exists $::domain_of $source]} {
    return [expr {[dict get $::domain_of $source] ne [dict get $::domain_of $flop]}]
  }
  return 0
}

# ORDER
# Bands of scan_band um. Even bands run west to east, odd bands back.
set order {}
foreach domain $scan_domain_order {
  set keyed {}
  dict for {flop flop_domain} $domain_of {
    if {$flop_domain ne $domain} continue
    lassign [$flop getLocation] x y
    set band [expr {int($y / ($scan_band * $dbu))}]
    set key [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $key $flop]
  }
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend order [lindex $item 2]
  }
}
if {[llength $order] != [llength $flops]} {
  error "scan: [llength $flops] scan flops, but the domains $scan_domain_order hold [llength $order]"
}

# NETS
proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: port $name is missing"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${name}_net"]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

proc lockup_latch {name master_name clock_net data_net near} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set latch [odb::dbInst_create $block $master $name]
  [$latch findITerm CLK] connect $clock_net
  [$latch findITerm D] connect $data_net
  lassign [$near getLocation] x y
  $latch setLocation $x $y
  $latch setPlacementStatus PLACED
  return $latch
}

# Drives a scan output port from the given net. The port's old driver, the RTL's tie-off,
# goes when nothing else reads it.
proc drive_port {name net} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set old [$bterm getNet]
  if {$old ne "NULL"} {
    $bterm disconnect
    if {[llength [$old getBTerms]] == 0} {
      set readers 0
      foreach iterm [$old getITerms] {
        if {[$iterm isInputSignal]} {
          incr readers
        }
      }
      if {$readers == 0} {
        foreach iterm [$old getITerms] {
          odb::dbInst_destroy [$iterm getInst]
        }
        odb::dbNet_destroy $old
      }
    }
  }
  $bterm connect $net
}

# STITCH
set enable_net [port_net $scan_enable_port]
set chains [llength $scan_ports]
set total [llength $order]
set start 0
set chain_file [open $level_dir/scan_chains.txt w]
for {set chain 0} {$chain < $chains} {incr chain} {
  lassign [lindex $scan_ports $chain] in_port out_port
  set end [expr {($chain + 1) * $total / $chains}]
  set members [lrange $order $start [expr {$end - 1}]]
  set start $end

  # A first stage at the end trades places with the nearest flop before it that is none.
  for {set index [expr {[llength $members] - 2}]} {$index >= 0 && [first_stage [lindex $members end]]} {incr index -1} {
    set candidate [lindex $members $index]
    if {![first_stage $candidate]} {
      set members [lreplace $members $index $index [lindex $members end]]
      set members [lreplace $members end end $candidate]
    }
  }

  set previous_net [port_net $in_port]
  set previous ""
  set latches 0
  foreach flop $members {
    if {$previous ne "" && [dict get $domain_of $previous] ne [dict get $domain_of $flop]} {
      set clock_net [[$previous findITerm CLK] getNet]
      set latch [lockup_latch "scan_lockup_${chain}_$latches" $lockup_latch $clock_net $previous_net $previous]
      set previous_net [output_net $latch Q]
      incr latches
    }
    [$flop findITerm SI] connect $previous_net
    [$flop findITerm SE] connect $enable_net
    set previous_net [output_net $flop QN]
    set previous $flop
  }
  if {$end_latch ne ""} {
    set clock_net [[$previous findITerm CLK] getNet]
    set latch [lockup_latch "scan_lockup_${chain}_end" $end_latch $clock_net $previous_net $previous]
    set previous_net [output_net $latch Q]
    incr latches
  }
  drive_port $out_port $previous_net
  puts $chain_file "chain $chain $in_port $out_port [llength $members] [lmap flop $members {$flop getName}]"
  puts "scan: chain $chain has [llength $members] flops and $latches lockup latches"
}
close $chain_file

# OUTPUT GATES
# Where scan_out_gate names a cell, every scan output leaves through it with scan_en on its second
# input. Outside shift the output is then held low and carries no path from the chain end, which
# lets the long chain-end routes at the top meet 40% of the shift period only. Each gate is fixed on
# the free site nearest its pin, in the lowest rows, so that placement does not pull it up the route.
proc free_site {x y width occupied} {
  foreach box $occupied {
    lassign $box x0 y0 x1 y1
    if {$y == $y0 && $x < $x1 && $x0 < $x + $width} {
      return 0
    }
  }
  return 1
}

if {$scan_out_gate ne ""} {
  set gate_master [[ord::get_db] findMaster $scan_out_gate]
  set gate_width [$gate_master getWidth]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set core [$block getCoreArea]
  set rows {}
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMin] < [$core yMin] + 4 * [$row_box dy]} {
      lappend rows [list [$row_box yMin] [$row_box xMin] [$row_box xMax] [$row getOrient]]
    }
  }
  set rows [lsort -integer -index 0 $rows]
  set occupied {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {FIRM LOCKED}} {
      set box [$inst getBBox]
      lappend occupied [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }

  set gates 0
  foreach port [$block getBTerms] {
    if {![string match "scan_out*" [$port getName]]} continue
    set chain_end [$port getNet]
    if {$chain_end eq "NULL"} {
      error "scan: [$port getName] has no driver to gate"
    }
    set name [$port getName]
    regexp {\[(\d+)\]} $name -> bit
    set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$bit"]
    $port disconnect
    if {[$chain_end getName] eq $name} {
      $chain_end rename "scan_chain_end_$bit"
    }
    [$gate findITerm A] connect $chain_end
    [$gate findITerm B] connect $enable_net
    set output [odb::dbNet_create $block $name]
    [$gate findITerm Y] connect $output
    $port connect $output

    lassign [$port getFirstPinLocation] found pin_x pin_y
    set placed 0
    for {set step 0} {$step < 400 && !$placed} {incr step} {
      set offset [expr {($step % 2 ? -1 : 1) * (($step + 1) / 2) * $site_width}]
      foreach row $rows {
        lassign $row y row_x0 row_x1 orientation
        set x [expr {$row_x0 + (($pin_x - $gate_width / 2 - $row_x0) / $site_width) * $site_width + $offset}]
        if {$x < $row_x0 || $x + $gate_width > $row_x1} continue
        if {[free_site $x $y $gate_width $occupied]} {
          $gate setOrient $orientation
          $gate setLocation $x $y
          $gate setPlacementStatus FIRM
          lappend occupied [list $x $y [expr {$x + $gate_width}] [expr {$y + [$gate_master getHeight]}]]
          set placed 1
          break
        }
      }
    }
    if {!$placed} {
      error "scan: no free site for the gate of $name"
    }
    incr gates
  }
  puts "scan: $gates scan outputs gated by scan_en"
}
global_connect
