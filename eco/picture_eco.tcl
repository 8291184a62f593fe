set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# AREA OF THE CHANGE
# The box of the ECO's cells, with a margin. Each new cell is also drawn, in this session only, as
# a box on the Pad layer, which the layout leaves empty, so that it stands out in that colour.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set xs {}
set ys {}
foreach inst [$block getInsts] {
  if {![string match $::env(PICTURE_CELLS) [$inst getName]]} continue
  set box [$inst getBBox]
  set grow [expr {round(0.3 * $dbu)}]
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer Pad] [expr {[$box xMin] - $grow}] \
    [expr {[$box yMin] - $grow}] [expr {[$box xMax] + $grow}] [expr {[$box yMax] + $grow}]
  lappend xs [$box xMin] [$box xMax]
  lappend ys [$box yMin] [$box yMax]
}
if {[llength $xs] == 0} {
  puts "picture_eco: no cell matches $::env(PICTURE_CELLS)"
  exit 1
}
set margin [expr {$::env(PICTURE_MARGIN) * $dbu}]
set area [list [expr {([tcl::mathfunc::min {*}$xs] - $margin) / double($dbu)}] \
  [expr {([tcl::mathfunc::min {*}$ys] - $margin) / double($dbu)}] \
  [expr {([tcl::mathfunc::max {*}$xs] + $margin) / double($dbu)}] \
  [expr {([tcl::mathfunc::max {*}$ys] + $margin) / double($dbu)}]]
puts "picture_eco: [expr {[llength $xs] / 2}] cells in [format {%.1f %.1f %.1f %.1f} {*}$area] um"
# The placed cells without wires, so that the new ones show among their neighbours
set options {}
foreach nets {Signal Clock Power Ground} {
  lappend options -display_option [list Nets/$nets false]
}
lappend options -display_option {{Instances/Physical/Fill cell} false}
save_image -area $area -width $::env(PICTURE_WIDTH) {*}$options $::env(PICTURE_FILE)
