source flow/load.tcl

# A rectilinear outline, such as the top's L, leaves its notch free for the neighbouring block:
# each obstruction that write_abstract_lef draws over the whole bounding box is replaced by the
# outline cut into horizontal slabs, one rectangle for each run of the outline inside a slab.
proc outline_rects {die} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set points [$die getPoints]
  set ys [lsort -integer -unique [lmap p $points {lindex $p 1}]]
  set edges {}
  set n [llength $points]
  for {set i 0} {$i < $n} {incr i} {
    set a [lindex $points $i]
    set b [lindex $points [expr {($i + 1) % $n}]]
    if {[lindex $a 0] == [lindex $b 0] && [lindex $a 1] != [lindex $b 1]} {
      lappend edges [list [lindex $a 0] {*}[lsort -integer [list [lindex $a 1] [lindex $b 1]]]]
    }
  }
  set rects {}
  foreach y0 [lrange $ys 0 end-1] y1 [lrange $ys 1 end] {
    set xs {}
    foreach e $edges {
      lassign $e x ylo yhi
      if {$ylo <= $y0 && $yhi >= $y1} { lappend xs $x }
    }
    set xs [lsort -integer $xs]
    if {[llength $xs] % 2} { error "views: outline slab $y0 to $y1 has an odd edge count" }
    foreach {x0 x1} $xs {
      lappend rects [format "%g %g %g %g" [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] \
        [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}]]
    }
  }
  return $rects
}

proc outline_obstructions {lef die} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set xs [lmap p [$die getPoints] {lindex $p 0}]
  set ys [lmap p [$die getPoints] {lindex $p 1}]
  set box [format "%g %g %g %g" [expr {[tcl::mathfunc::min {*}$xs] / double($dbu)}] \
    [expr {[tcl::mathfunc::min {*}$ys] / double($dbu)}] [expr {[tcl::mathfunc::max {*}$xs] / double($dbu)}] \
    [expr {[tcl::mathfunc::max {*}$ys] / double($dbu)}]]
  set rects [outline_rects $die]
  set in [open $lef]
  set lines [split [read $in] "\n"]
  close $in
  set out {}
  set replaced 0
  foreach line $lines {
    if {[regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;\s*$} $line -> indent a b c d]
        && [format "%g %g %g %g" $a $b $c $d] eq $box} {
      foreach r $rects { lappend out "${indent}RECT  $r ;" }
      incr replaced
    } else {
      lappend out $line
    }
  }
  if {$replaced == 0} { error "views: no obstruction over the bounding box $box in $lef" }
  set f [open $lef w]
  puts -nonewline $f [join $out "\n"]
  close $f
  puts "views: $replaced obstructions cut to the outline ([llength $rects] rectangles each)"
}

# A view is written in a session of one corner. With several loaded, every view got the slow
# clock-to-output, which hides hold at the top.
if {[llength $corners] != 1} {
  error "views: load exactly one corner, not $corners"
}
set corner [lindex $corners 0]
read_db $level_dir/$::env(VIEW_DB)
set routed [info exists ::env(VIEW_SPEF)]

# The view is written without port drivers, which would be counted into every arc.
set ::sdc_without_drivers 1
set ::clock_tree_built $routed
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
# Asynchronous inputs leave the view without arcs. The top bounds its wires to them by
# set_max_delay, and the slice's own constraints bound them inside.
set_false_path -from [get_ports $view_asynchronous_inputs]
if {$routed} {
  set_propagated_clock [all_clocks]
  read_spef $::env(VIEW_SPEF)
} else {
  estimate_parasitics -placement
}

set view_dir $::env(VIEW_DIR)
file mkdir $view_dir
# Signals and supplies of the slice fill M1 to M6 over its whole area, so the top crosses it on M7 only.
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$top.lef
  set die [[ord::get_db_block] getDieAreaPolygon]
  if {![$die isRect]} {
    outline_obstructions $view_dir/$top.lef $die
  }
}
write_timing_model -library_name ${top}_[string tolower $corner] $view_dir/${top}_[string tolower $corner].lib
