set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# BUMPS
# The feed points of a sign-off configuration are drawn as squares in this session only, VDD on
# the Pad layer and VSS on V9, which the layout leaves empty, so that the two nets differ in colour.
if {[info exists ::env(PICTURE_BUMPS)]} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set half [expr {round(5 * $dbu)}]
  set net ""
  set in [open $::env(PICTURE_BUMPS)]
  foreach line [split [read $in] "\n"] {
    if {[regexp {^sources\.(\w+)\s*=} $line -> net]} {
      continue
    }
    if {[regexp {^\]} $line]} {
      set net ""
    }
    if {$net ne "" && [regexp {^\s*\["\w+",\s*([0-9.]+),\s*([0-9.]+)\]} $line -> x y]} {
      set layer [[ord::get_db_tech] findLayer [expr {$net eq "VSS" ? "V9" : "Pad"}]]
      set x [expr {round($x * $dbu)}]
      set y [expr {round($y * $dbu)}]
      odb::dbObstruction_create $block $layer [expr {$x - $half}] [expr {$y - $half}] \
        [expr {$x + $half}] [expr {$y + $half}]
    }
  }
  close $in
}

# VIEW
# By default cells are too small to draw at the width, so the placement density shows where they
# stand, and the rails and the upper straps, which would hide it, are left out. PICTURE_HIDDEN
# names other layers to leave out, PICTURE_PLACEMENT=1 draws the placed cells and macros without
# signal, clock or fill, and PICTURE_DENSITY=0 leaves out the density map.
set options {}
set hidden [expr {[info exists ::env(PICTURE_HIDDEN)] ? $::env(PICTURE_HIDDEN) : "M1 M2 M7 M8 M9"}]
foreach layer $hidden {
  lappend options -display_option [list Layers/$layer false]
}
if {[info exists ::env(PICTURE_PLACEMENT)] && $::env(PICTURE_PLACEMENT)} {
  lappend options -display_option {Nets/Signal false} -display_option {Nets/Clock false}
  lappend options -display_option {{Instances/Physical/Fill cell} false}
}
if {![info exists ::env(PICTURE_DENSITY)] || $::env(PICTURE_DENSITY)} {
  lappend options -display_option {{Heat Maps/Placement Density} true}
}
save_image -width $::env(PICTURE_WIDTH) {*}$options $::env(PICTURE_FILE)
