source flow/load.tcl

read_verilog $level_dir/1_synth.v
link_design $top
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
run_hooks after_read_sdc

set block [ord::get_db_block]
set dbu [$block getDefUnits]

proc snap {value pitch} {
  expr {ceil($value / $pitch - 1e-6) * $pitch}
}

proc size_of {inst} {
  set master [[ord::get_db_block] findInst $inst]
  if {$master eq "NULL"} {
    error "floorplan: instance $inst is missing"
  }
  set master [$master getMaster]
  set dbu [[ord::get_db_block] getDefUnits]
  list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]
}

# OUTLINE
# The L wraps the crypto engine's corner, which sits in the notch at the south-east. The west leg
# holds slice 0 over the control strip and the top tile above it. The north leg holds the strip and,
# above it, slices 1 to 3 in a row. Every size follows from the slice's outline.
lassign [size_of u_slice0] slice_width slice_height
set margin $core_margin
set slice_x0 [snap [expr {$margin + $slice_halo}] 0.054]
set west_width [snap [expr {$slice_x0 + $slice_width + $slice_halo + $margin}] 0.054]
set slice_y0 [snap [expr {$margin + $control_height}] 0.27]
set notch_top [snap [expr {$slice_y0 + $slice_height + $slice_halo}] 0.27]
set row_y [snap [expr {$notch_top + $margin + $strip_height}] 0.27]
set die_height [snap [expr {$row_y + $slice_height + $slice_halo + $margin}] 0.27]
set row_x1 [snap [expr {$west_width + $slice_halo}] 0.054]
set pitch [snap [expr {$slice_width + $channel}] 0.054]
set die_width [snap [expr {$row_x1 + 2 * $pitch + $slice_width + $slice_halo + $margin}] 0.054]
puts "floorplan: box [format %.2f $die_width] x [format %.2f $die_height] um, west leg [format %.2f $west_width] um,\
  notch top [format %.2f $notch_top] um"

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $west_width 0 $west_width $notch_top $die_width $notch_top $die_width $die_height 0 $die_height] \
  -core_area [list $margin $margin [expr {$west_width - $margin}] $margin \
    [expr {$west_width - $margin}] [expr {$notch_top + $margin}] [expr {$die_width - $margin}] [expr {$notch_top + $margin}] \
    [expr {$die_width - $margin}] [expr {$die_height - $margin}] $margin [expr {$die_height - $margin}]]
source $platform/openRoad/make_tracks.tcl

# SLICES
# Every macro is left to place_macro's own adjustment, which moves it by less than a track so that
# its pins lie on the routing tracks. At the exact places the router reached none of the 2,285
# pins of the slices and the staging memory.
# Slice 0 is mirrored about the x axis, so that its ports face the tile. Slices 1 to 3 face the strip.
place_macro -macro_name u_slice0 -location [list $slice_x0 $slice_y0] -orientation MX
for {set slice 1} {$slice < 4} {incr slice} {
  set x [expr {$row_x1 + ($slice - 1) * $pitch}]
  place_macro -macro_name u_slice$slice -location [list $x $row_y] -orientation R0
}

# MEMORIES
# The timer memory stands on the tile's west side against the north edge, mirrored so that its pins
# face east into the tile. Below it the arrivals enter on M4 and M6. The staging memory stands at
# the inner corner, just above the strip and against slice 1's channel, where the readout register
# and the encoder's first stage read it. Its pins face west, into the tile.
lassign [size_of $timer_macro] timer_width timer_height
set tile_top [expr {$die_height - $margin}]
set timer_y [expr {floor(($tile_top - $timer_height) / 0.27) * 0.27}]
place_macro -macro_name $timer_macro -location [list $margin $timer_y] -orientation MY
lassign [size_of $staging_macro] staging_width staging_height
set staging_x [expr {floor(($west_width - $margin - $staging_width) / 0.054) * 0.054}]
place_macro -macro_name $staging_macro -location [list $staging_x $row_y] -orientation R0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# TAPS
tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $slice_halo -halo_width_y $slice_halo

# KEEP-OUTS
# Channels between the slices carry the top's M7 straps and no cells. Their short rows go with the
# end caps that tapcell put there, and a blockage keeps global placement out.
proc inside {box x0 y0 x1 y1} {
  expr {[$box xMin] >= $x0 && [$box xMax] <= $x1 && [$box yMin] >= $y0 && [$box yMax] <= $y1}
}
for {set slice 1} {$slice < 3} {incr slice} {
  set x0 [expr {round(($row_x1 + ($slice - 1) * $pitch + $slice_width) * $dbu)}]
  set x1 [expr {round(($row_x1 + ($slice - 1) * $pitch + $slice_width + $channel) * $dbu)}]
  set y0 [expr {round(($row_y - $slice_halo) * $dbu)}]
  set y1 [expr {round(($die_height - $margin) * $dbu)}]
  foreach row [$block getRows] {
    if {[inside [$row getBBox] $x0 $y0 $x1 $y1]} {
      odb::dbRow_destroy $row
    }
  }
  foreach inst [$block getInsts] {
    if {[string match TAPCELL* [[$inst getMaster] getName]] && [inside [$inst getBBox] $x0 $y0 $x1 $y1]} {
      odb::dbInst_destroy $inst
    }
  }
  odb::dbBlockage_create $block $x0 $y0 $x1 $y1
}

# Under the pin edges of slices 1 to 3 the strip's top rows stay empty, so that the slice pins can
# turn onto the strip's tracks. A fixed cell under a blockage fails the placement check, so each
# band is cut around the columns of taps.
proc block_around_fixed {block x0 y0 x1 y1} {
  set columns {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$inst isFixed] && ![[$inst getMaster] isBlock] && [$box yMin] < $y1 && [$box yMax] > $y0 \
        && [$box xMax] > $x0 && [$box xMin] < $x1} {
      lappend columns [list [$box xMin] [$box xMax]]
    }
  }
  set blockages {}
  set left $x0
  foreach column [lsort -integer -index 0 $columns] {
    lassign $column column_left column_right
    if {$column_left > $left} {
      lappend blockages [odb::dbBlockage_create $block $left $y0 $column_left $y1]
    }
    set left [expr {max($left, $column_right)}]
  }
  if {$left < $x1} {
    lappend blockages [odb::dbBlockage_create $block $left $y0 $x1 $y1]
  }
  return $blockages
}
set band_top [expr {round(($row_y - $slice_halo) * $dbu)}]
set band_bottom [expr {round(($row_y - $slice_halo - $pin_edge_band) * $dbu)}]
for {set slice 1} {$slice < 4} {incr slice} {
  set box [[$block findInst u_slice$slice] getBBox]
  block_around_fixed $block [$box xMin] $band_bottom [$box xMax] $band_top
}

# The inputs of the staging memory get their hold buffers next to its pin edge, where one vertical
# gcell edge stayed over capacity after repair at the placer's full density. A band there is
# placed at a lower density.
set staging_box [[$block findInst $staging_macro] getBBox]
set band_right [expr {[$staging_box xMin] - round($slice_halo * $dbu)}]
set band_left [expr {$band_right - round($staging_pin_band * $dbu)}]
foreach blockage [block_around_fixed $block $band_left [$staging_box yMin] $band_right [$staging_box yMax]] {
  $blockage setMaxDensity $staging_pin_band_density
}

# SPARE CELLS
source flow/spare_cells.tcl

# POWER GRID
source flow/top_pdn.tcl

# PINS
source flow/top_pins.tcl

# SCAN FLOPS
source flow/scan_swap.tcl
global_connect

run_hooks after_floorplan
write_db $level_dir/2_floorplan.odb
write_def $level_dir/2_floorplan.def
