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
set macros {}
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} continue
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock]} {
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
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
set band_runs [dict create]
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
      dict lappend band_runs $band [list $left $run_bottom $right $run_top]
    }
    set left $x0
    set right $x1
  }
  dict lappend band_runs $band [list $left $run_bottom $right $run_top]
}

# CANDIDATE SITES
# Every row, every 1 um on the site grid, wherever the run fits clear of taps, end caps, macros
# and blockages. Partial blockages count too, since their bands keep room for pin access.
set bucket [expr {4 * $dbu}]
set candidates {}
set buckets [dict create]
foreach row $rows {
  lassign $row x0 y0 x1 y1 orientation site_pitch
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
  set step [expr {int(ceil(1.0 * $dbu / $site_pitch)) * $site_pitch}]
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
    set clearance inf
    foreach box $macros {
      lassign $box a b c d
      set gap [expr {hypot(max(0, $a - $x - $group_width, $x - $c), max(0, $b - $y1, $y0 - $d))}]
      set clearance [expr {min($clearance, $gap)}]
    }
    lappend candidates [list $x $y0 $orientation $cx $cy [expr {min($clearance, $spare_clearance * $dbu)}]]
  }
}
if {![llength $candidates]} {
  error "spares: no free run of [expr {$group_width / double($dbu)}] um in any row"
}

# SHELVES
# The row area is cut into horizontal shelves of whole bands. In each shelf, every stretch of rows
# that is connected in x is cut into equal cells, as few as let one group reach all the rows of its
# cell from a free run near the cell's centre. The shelf heights are then chosen by dynamic
# programming for the fewest groups in all. A single grid over the top needed 37 groups where the
# shelves need 27, since no one pitch suits both the tile and the 45 um strip.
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

# The farthest distance moves by no more than the point does, so a run nearer the centre than
# the centre's own excess over reach cannot cover the cell, and a cell whose centre exceeds reach
# by more than the search radius is given up at once. The search takes the first run that covers
# the cell, or with roomiest set, the covering run farthest from the macros, up to spare_clearance.
proc cover_cell {pieces used {roomiest 0}} {
  global candidates buckets bucket reach group_width
  set target_x [expr {([tcl::mathfunc::min {*}[lmap piece $pieces {lindex $piece 0}]] \
    + [tcl::mathfunc::max {*}[lmap piece $pieces {lindex $piece 2}]]) / 2.0}]
  set target_y [expr {([tcl::mathfunc::min {*}[lmap piece $pieces {lindex $piece 1}]] \
    + [tcl::mathfunc::max {*}[lmap piece $pieces {lindex $piece 3}]]) / 2.0}]
  set rings 2
  set excess [expr {sqrt([farthest $target_x $target_y $pieces]) - $reach}]
  if {$excess > ($rings + 1) * $bucket * sqrt(2)} {
    return -1
  }
  set order [lmap item [lsort -real -decreasing -index 0 [lmap piece $pieces {
    list [farthest $target_x $target_y [list $piece]] $piece
  }]] {lindex $item 1}]
  set column [expr {int($target_x) / $bucket}]
  set row [expr {int($target_y) / $bucket}]
  set chosen -1
  for {set ring 0} {$ring <= $rings} {incr ring} {
    set near {}
    for {set j [expr {$row - $ring}]} {$j <= $row + $ring} {incr j} {
      for {set i [expr {$column - $ring}]} {$i <= $column + $ring} {incr i} {
        if {max(abs($i - $column), abs($j - $row)) != $ring || ![dict exists $buckets "$i $j"]} continue
        foreach index [dict get $buckets "$i $j"] {
          lassign [lindex $candidates $index] x y orientation cx cy
          set distance [expr {hypot($cx - $target_x, $cy - $target_y)}]
          if {$distance >= $excess} {
            lappend near [list $index $distance]
          }
        }
      }
    }
    foreach item [lsort -real -index 1 $near] {
      set index [lindex $item 0]
      lassign [lindex $candidates $index] x y orientation cx cy
      set fits 1
      foreach other $used {
        lassign [lindex $candidates $other] other_x other_y
        if {$other_y == $y && $x < $other_x + $group_width && $other_x < $x + $group_width} {
          set fits 0
          break
        }
      }
      foreach piece $order {
        if {!$fits} break
        set fits [expr {[farthest $cx $cy [list $piece]] <= $reach * $reach}]
      }
      if {$fits && !$roomiest} {
        return $index
      }
      if {$fits && ($chosen < 0 || [lindex $candidates $index 5] > [lindex $candidates $chosen 5])} {
        set chosen $index
      }
    }
  }
  return $chosen
}

# Returns 1 and the groups of the shelf, or 0 where no count of cells is covered.
proc shelf {first last used {roomiest 0}} {
  global band_runs reach group_width
  set pieces {}
  for {set band $first} {$band < $last} {incr band} {
    if {[dict exists $band_runs $band]} {
      lappend pieces {*}[dict get $band_runs $band]
    }
  }
  set stretches {}
  foreach run [lsort -integer -index 0 $pieces] {
    lassign $run a b c d
    if {[llength $stretches] && $a <= [lindex $stretches end 1]} {
      lassign [lindex $stretches end] left right members
      lset stretches end [list $left [expr {max($right, $c)}] [linsert $members end $run]]
    } else {
      lappend stretches [list $a $c [list $run]]
    }
  }
  set groups {}
  foreach stretch $stretches {
    lassign $stretch left right members
    set low [tcl::mathfunc::min {*}[lmap run $members {lindex $run 1}]]
    set high [tcl::mathfunc::max {*}[lmap run $members {lindex $run 3}]]
    if {$high - $low > 2 * $reach} {
      return {0 {}}
    }
    for {set count [expr {max(1, int(ceil(($right - $left) / (2 * $reach))))}]} {1} {incr count} {
      set pitch [expr {double($right - $left) / $count}]
      if {$pitch < $group_width} {
        return {0 {}}
      }
      set cells {}
      set taken_here $used
      for {set cell 0} {$cell < $count} {incr cell} {
        set cell_left [expr {$left + $cell * $pitch}]
        set cell_right [expr {$cell_left + $pitch}]
        set cell_pieces {}
        foreach run $members {
          lassign $run a b c d
          if {$a < $cell_right && $cell_left < $c} {
            lappend cell_pieces [list [expr {max($a, $cell_left)}] $b [expr {min($c, $cell_right)}] $d]
          }
        }
        if {![llength $cell_pieces]} continue
        set index [cover_cell $cell_pieces $taken_here $roomiest]
        if {$index < 0} break
        lappend taken_here $index
        lappend cells [list $index $cell_pieces]
      }
      if {$cell == $count} {
        lappend groups {*}$cells
        set used $taken_here
        break
      }
    }
  }
  return [list 1 $groups]
}

# A taller shelf holds every stretch of a lower one, so the search for a shelf's start stops at
# the first that fails.
set bands [lsort -integer [dict keys $band_runs]]
set first_band [lindex $bands 0]
set end_band [expr {[lindex $bands end] + 1}]
set tallest [expr {int(2 * $reach / $band_height)}]
set fewest [dict create $first_band 0]
set shelf_start [dict create]
for {set last [expr {$first_band + 1}]} {$last <= $end_band} {incr last} {
  for {set first [expr {$last - 1}]} {$first >= max($first_band, $last - $tallest)} {incr first -1} {
    if {![dict exists $fewest $first]} continue
    if {[dict exists $fewest $last] && [dict get $fewest $first] >= [dict get $fewest $last]} continue
    lassign [shelf $first $last {}] covered groups
    if {!$covered} break
    set count [expr {[dict get $fewest $first] + [llength $groups]}]
    if {![dict exists $fewest $last] || $count < [dict get $fewest $last]} {
      dict set fewest $last $count
      dict set shelf_start $last $first
    }
  }
}
if {![dict exists $fewest $end_band]} {
  error "spares: no shelves place a group within $spare_distance um of every row"
}

set shelves {}
for {set last $end_band} {$last != $first_band} {set last [dict get $shelf_start $last]} {
  set shelves [linsert $shelves 0 [list [dict get $shelf_start $last] $last]]
}
set best {}
set used {}
set shelf_count 0
foreach range $shelves {
  lassign [shelf {*}$range $used 1] covered groups
  if {!$covered} {
    error "spares: the shelf of bands $range is not covered once its neighbours hold their runs"
  }
  if {[llength $groups]} {
    incr shelf_count
  }
  lappend best {*}$groups
  lappend used {*}[lmap group $groups {lindex $group 0}]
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
  $shelf_count shelves, every row within [format %.2f [expr {sqrt($worst) / $dbu}]] um of a group centre"
