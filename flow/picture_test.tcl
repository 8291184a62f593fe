set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]

# MARKS
# Spare cells and test points are drawn as obstructions in this session only, the spares on the
# Pad layer and the test points on V9, which the layout leaves empty, so that they stand out in
# colour. Each mark is grown to a square of MARK_SIZE um about the cell's centre.
set dbu [$block getDbUnitsPerMicron]
set half [expr {round([expr {[info exists ::env(MARK_SIZE)] ? $::env(MARK_SIZE) : 1.0}] * $dbu / 2)}]
proc mark {block inst layer half} {
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  odb::dbObstruction_create $block $layer [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]
}
set pad [[ord::get_db_tech] findLayer Pad]
set via9 [[ord::get_db_tech] findLayer V9]
set spares 0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    mark $block $inst $pad $half
    incr spares
  }
}

# TEST POINTS
# The cells that read test_mode through its buffers: the memories' bypass and scan gates, the
# observe logic and the reset bypass. The observe flops are named in the RTL.
# The slice takes test_mode at a port; at the top it leaves the TAP's register of that name.
set frontier {}
set test_net [$block findNet test_mode]
if {$test_net ne "NULL"} {
  lappend frontier $test_net
}
foreach inst [$block getInsts] {
  if {[string match *test_mode* [$inst getName]]} {
    foreach out [$inst getITerms] {
      if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
        lappend frontier [$out getNet]
      }
    }
  }
}
if {![llength $frontier]} {
  error "picture: no test_mode net or register"
}
set seen {}
set test_cells {}
while {[llength $frontier]} {
  set next {}
  foreach net $frontier {
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} {
        continue
      }
      set inst [$term getInst]
      set name [$inst getName]
      if {[dict exists $seen $name]} {
        continue
      }
      dict set seen $name 1
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master] || [string match INV* $master]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend next [$out getNet]
          }
        }
      } else {
        lappend test_cells $inst
      }
    }
  }
  set frontier $next
}
foreach inst [$block getInsts] {
  if {[string match *observe_* [$inst getName]]} {
    lappend test_cells $inst
  }
}
foreach inst $test_cells {
  mark $block $inst $via9 $half
}
puts "picture: $spares spare cells and [llength $test_cells] test-point cells marked"

set options {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
  lappend options -display_option [list Layers/$layer false]
}
lappend options -display_option {{Instances/Physical/Fill cell} false}
save_image -width $::env(PICTURE_WIDTH) {*}$options $::env(PICTURE_FILE)
