source flow/load.tcl

read_db $::env(CHECK_DB)
set mode $::env(CHECK_MODE)
set failures 0

# A query counts as a fault for every pattern in it that finds nothing, unless it was asked with -quiet.
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$query ::checked_$query
  proc ::$query {args} [string map [list QUERY $query] {
    set options {}
    set patterns {}
    for {set index 0} {$index < [llength $args]} {incr index} {
      set word [lindex $args $index]
      if {$word in {-filter -of_objects -hsc}} {
        lappend options $word [lindex $args [incr index]]
      } elseif {[string match -* $word]} {
        lappend options $word
      } else {
        lappend patterns {*}$word
      }
    }
    if {"-quiet" ni $options} {
      foreach pattern $patterns {
        if {![llength [::checked_QUERY -quiet {*}$options $pattern]]} {
          incr ::failures
          puts "check: $::mode: QUERY $pattern matches nothing"
        }
      }
    }
    uplevel 1 [list ::checked_QUERY {*}$args]
  }]
}

# CONSTRAINTS
read_sdc sdc/$top/$mode.sdc
source $platform/setRC.tcl
if {![check_setup -unconstrained_endpoints > $level_dir/reports/check_$mode.txt]} {
  incr failures
  puts "check: $mode: unconstrained endpoints, listed in $level_dir/reports/check_$mode.txt"
}

# MACROS
set block [ord::get_db_block]
set die [$block getDieArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set placed_macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    incr failures
    puts "check: macro $name is not fixed ([$inst getPlacementStatus])"
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    incr failures
    puts "check: macro $name lies outside the die"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    incr failures
    puts "check: macro $name is off the manufacturing grid"
  }
  foreach other $placed_macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      incr failures
      puts "check: macros $name and [$other getName] overlap"
    }
  }
  lappend placed_macros $inst
}

# SUPPLIES
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr failures
      puts "check: supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} result] || !$result} {
    incr failures
    puts "check: the grid of $net is not connected"
  }
}

if {$failures} {
  error "check: $mode: $failures faults"
}
puts "check: $mode: clean"
