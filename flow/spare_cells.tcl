# Every row site must lie within spare_distance of a group centre, measured in a straight line. Each
# group is one abutted run in a single row with its tie cell in the middle. The tie output drives
# every input of the group, the clock pin of the flop included, and the outputs stay open.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set reach [expr {double($spare_distance) * $dbu}]

foreach inst [$block getInsts] {
  if {[string match $spare_prefix* [$inst getName]]} {
    error "spares: instance [$inst getName] already carries the prefix $spare_prefix"
  }
}

# GROUP
set members {}
set group_width 0
foreach name $spare_cells {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "spares: no cell $name"
  }
  lappend members $master
  incr group_width [$master getWidth]
}
set tie_master [[ord::get_db] findMaster $spare_tie]
if {$tie_master eq "NULL"} {
  error "spares: no cell $spare_tie"
}
set members [linsert $members [expr {[llength $members] / 2}] $tie_master]
incr group_width [$tie_master getWidth]

# ROWS AND OBSTACLES
set core [$block getCoreArea]
set origin_x [$core xMin]
set origin_y [$core yMin]
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$row getOrient] [[$row getSite] getWidth]]
}
set spare_row_height [expr {[lindex $rows 0 3] - [lindex $rows 0 1]}]

set obstacles {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set taken [dict create]
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} continue
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock]} {
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  } else {
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
  }
}

# AREA TO COVER
# Rows are merged into bands of four. Each band holds the union of its rows' spans over the band's
# full height, so a band that lies within reach of a point has all its rows within reach too.
set band_height [expr {4 * $spare_row_height}]
set spans [dict create]
foreach row $rows {
  lassign $row x0 y0 x1 y1
  dict lappend spans [expr {($y0 - $origin_y) / $band_height}] [list $x0 $x1 $y0 $y1]
}
set runs {}
dict for {band band_rows} $spans {
  set run_bottom [tcl::mathfunc::min {*}[lmap span $band_rows {lindex $span 2}]]
  set run_top [tcl::mathfunc::max {*}[lmap span $band_rows {lindex $span 3}]]
  set left ""
  foreach span [lsort -integer -index 0 $band_rows] {
    lassign $span x0 x1
    if {$left ne "" && $x0 <= $right} {
      set right [expr {max($right, $x1)}]
      continue
    }
    if {$left ne ""} {
      lappend runs [list $left $run_bottom $right $run_top]
    }
    set left $x0
    set right $x1
  }
  lappend runs [list $left $run_bottom $right $run_top]
}
set extent [list \
  [tcl::mathfunc::min {*}[lmap run $runs {lindex $run 0}]] [tcl::mathfunc::min {*}[lmap run $runs {lindex $run 1}]] \
  [tcl::mathfunc::max {*}[lmap run $runs {lindex $run 2}]] [tcl::mathfunc::max {*}[lmap run $runs {lindex $run 3}]]]

# CANDIDATE SITES
# Every second row, every 2 um on the site grid, wherever the run fits clear of taps, end caps,
# macros and blockages. Partial blockages count too, since their bands keep room for pin access.
set bucket [expr {4 * $dbu}]
set candidates {}
set buckets [dict create]
foreach row $rows {
  lassign $row x0 y0 x1 y1 orientation site_pitch
  if {(($y0 - $origin_y) / $spare_row_height) % 2} continue
  set near {}
  foreach box $obstacles {
    lassign $box a b c d
    if {$y0 < $d && $b < $y1} {
      lappend near [list $a $c]
    }
  }
  if {[dict exists $taken $y0]} {
    lappend near {*}[dict get $taken $y0]
  }
  set step [expr {int(ceil(2.0 * $dbu / $site_pitch)) * $site_pitch}]
  for {set x $x0} {$x + $group_width <= $x1} {incr x $step} {
    set free 1
    foreach interval $near {
      lassign $interval a c
      if {$x < $c && $a < $x + $group_width} {
        set free 0
        break
      }
    }
    if {!$free} continue
    set cx [expr {$x + $group_width / 2.0}]
    set cy [expr {$y0 + $spare_row_height / 2.0}]
    dict lappend buckets "[expr {int($cx) / $bucket}] [expr {int($cy) / $bucket}]" [llength $candidates]
    lappend candidates [list $x $y0 $orientation $cx $cy]
  }
}
if {![llength $candidates]} {
  error "spares: no free run of [expr {$group_width / double($dbu)}] um in any row"
}

# GRID
# The row area is cut into a grid of cells and each cell that holds rows gets one group, on the
# free run nearest the centre of its rows that reaches all of them. The grid is searched over
# pitch and offset for the fewest groups. Pitches run from 2 x spare_distance, which suits the
# narrow channels, down to a square whose diagonal is 2 x spare_distance, plus one step for the
# runs that cannot sit at a cell's centre.
proc farthest {x y pieces} {
  set worst 0.0
  foreach piece $pieces {
    lassign $piece a b c d
    set dx [expr {max(abs($x - $a), abs($x - $c))}]
    set dy [expr {max(abs($y - $b), abs($y - $d))}]
    set worst [expr {max($worst, $dx * $dx + $dy * $dy)}]
  }
  return $worst
}

proc cover_cell {pieces used} {
  global candidates buckets bucket reach group_width dbu
  set x0 [tcl::mathfunc::min {*}[lmap piece $pieces {lindex $piece 0}]]
  set y0 [tcl::mathfunc::min {*}[lmap piece $pieces {lindex $piece 1}]]
  set x1 [tcl::mathfunc::max {*}[lmap piece $pieces {lindex $piece 2}]]
  set y1 [tcl::mathfunc::max {*}[lmap piece $pieces {lindex $piece 3}]]
  set target_x [expr {($x0 + $x1) / 2.0}]
  set target_y [expr {($y0 + $y1) / 2.0}]
  set search [expr {10 * $dbu}]
  set near {}
  for {set j [expr {int($target_y - $search) / $bucket}]} {$j <= int($target_y + $search) / $bucket} {incr j} {
    for {set i [expr {int($target_x - $search) / $bucket}]} {$i <= int($target_x + $search) / $bucket} {incr i} {
      if {![dict exists $buckets "$i $j"]} continue
      foreach index [dict get $buckets "$i $j"] {
        lassign [lindex $candidates $index] x y orientation cx cy
        lappend near [list $index [expr {hypot($cx - $target_x, $cy - $target_y)}]]
      }
    }
  }
  foreach item [lsort -real -index 1 $near] {
    set index [lindex $item 0]
    lassign [lindex $candidates $index] x y orientation cx cy
    set clash 0
    foreach other $used {
      lassign [lindex $candidates $other] other_x other_y
      if {$other_y == $y && $x < $other_x + $group_width && $other_x < $x + $group_width} {
        set clash 1
        break
      }
    }
    if {!$clash && [farthest $cx $cy $pieces] <= $reach * $reach} {
      return $index
    }
  }
  return -1
}

proc place_grid {nx fx ny fy} {
  global runs extent
  lassign $extent x0 y0 x1 y1
  set pitch_x [expr {($x1 - $x0) / ($nx - $fx)}]
  set pitch_y [expr {($y1 - $y0) / ($ny - $fy)}]
  set start_x [expr {$x0 - $fx * $pitch_x}]
  set start_y [expr {$y0 - $fy * $pitch_y}]
  set cells [dict create]
  foreach run $runs {
    lassign $run a b c d
    set j [expr {int(floor((($b + $d) / 2.0 - $start_y) / $pitch_y))}]
    for {set i [expr {int(floor(($a - $start_x) / $pitch_x))}]} {$start_x + $i * $pitch_x < $c} {incr i} {
      set left [expr {max($a, $start_x + $i * $pitch_x)}]
      set right [expr {min($c, $start_x + ($i + 1) * $pitch_x)}]
      if {$right > $left} {
        dict lappend cells "$i $j" [list $left $b $right $d]
      }
    }
  }
  set groups {}
  set used {}
  dict for {cell pieces} $cells {
    set index [cover_cell $pieces $used]
    if {$index < 0} {
      return {}
    }
    lappend used $index
    lappend groups [list $index $pieces]
  }
  return $groups
}

lassign $extent x0 y0 x1 y1
set best {}
foreach {axis length} [list x [expr {$x1 - $x0}] y [expr {$y1 - $y0}]] {
  set first [expr {max(1, int(ceil($length / (2 * $reach))))}]
  set last [expr {int(ceil($length / ($reach * sqrt(2)))) + 1}]
  set counts_$axis {}
  for {set count $first} {$count <= $last} {incr count} {
    lappend counts_$axis $count
  }
}
foreach nx $counts_x {
  foreach ny $counts_y {
    foreach fx {0 0.25 0.5 0.75} {
      foreach fy {0 0.25 0.5 0.75} {
        set groups [place_grid $nx $fx $ny $fy]
        if {[llength $groups] && (![llength $best] || [llength $groups] < [llength $best])} {
          set best $groups
          set grid [format "grid pitch %.2f x %.2f um" \
            [expr {($x1 - $x0) / ($nx - $fx) / $dbu}] [expr {($y1 - $y0) / ($ny - $fy) / $dbu}]]
        }
      }
    }
  }
}
if {![llength $best]} {
  error "spares: no grid places a group within $spare_distance um of every row"
}

# A group whose cell lies within reach of the other groups is dropped, smallest cell first.
set kept [lmap group $best {lindex $group 0}]
foreach group [lsort -command {apply {{a b} {expr {[llength [lindex $a 1]] - [llength [lindex $b 1]]}}}} $best] {
  lassign $group index pieces
  set others [lsearch -all -inline -not -exact $kept $index]
  set needed 0
  foreach piece $pieces {
    set reached 0
    foreach other $others {
      lassign [lindex $candidates $other] x y orientation cx cy
      if {[farthest $cx $cy [list $piece]] <= $reach * $reach} {
        set reached 1
        break
      }
    }
    if {!$reached} {
      set needed 1
      break
    }
  }
  if {!$needed} {
    set kept $others
  }
}
set kept [lsort -command {apply {{a b} {
  lassign [lindex $::candidates $a] ax ay
  lassign [lindex $::candidates $b] bx by
  expr {$ay != $by ? $ay - $by : $ax - $bx}
}}} $kept]

set worst 0.0
foreach piece [concat {*}[lmap group $best {lindex $group 1}]] {
  set nearest ""
  foreach index $kept {
    lassign [lindex $candidates $index] x y orientation cx cy
    set distance [farthest $cx $cy [list $piece]]
    if {$nearest eq "" || $distance < $nearest} {
      set nearest $distance
    }
  }
  set worst [expr {max($worst, $nearest)}]
}

# INSTANCES
set group 0
set area 0
foreach index $kept {
  lassign [lindex $candidates $index] x y orientation
  set tie_net [odb::dbNet_create $block ${spare_prefix}${group}_tie]
  set cells {}
  foreach master $members {
    set name ${spare_prefix}${group}_[string tolower [lindex [split [$master getName] x] 0]]
    if {[$block findInst $name] ne "NULL"} {
      error "spares: $name is given twice, since two cells of the list share a name"
    }
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orientation
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    incr x [$master getWidth]
    set area [expr {$area + [$master getWidth] * [$master getHeight]}]
    lappend cells $inst
  }
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      if {[$inst getMaster] eq $tie_master ? [$iterm isOutputSignal] : [$iterm isInputSignal]} {
        $iterm connect $tie_net
      }
    }
    $inst setDoNotTouch 1
  }
  $tie_net setDoNotTouch 1
  incr group
}
puts "spares: $group groups of [llength $members] cells, [format %.2f [expr {$area / double($dbu) / $dbu}]] um2,\
  $grid, every row within [format %.2f [expr {sqrt($worst) / $dbu}]] um of a group centre"
