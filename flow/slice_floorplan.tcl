source flow/load.tcl

read_verilog $level_dir/1_synth.v
link_design $top
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
run_hooks after_read_sdc

set block [ord::get_db_block]
set dbu [$block getDefUnits]
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite asap7sc7p5t]
  if {$site ne "NULL"} break
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]

proc snap {value pitch} {
  expr {ceil($value / $pitch - 1e-6) * $pitch}
}

# OUTLINE
# The outline is the one frozen with the release 1.0 RTL, which the hand-off keeps. The share that
# cells, taps and macros would fill after placement is reported against it.
set macros {}
set macro_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set macro_master [[lindex $macros 0] getMaster]
set macro_width [expr {[$macro_master getWidth] / double($dbu)}]
set macro_height [expr {[$macro_master getHeight] / double($dbu)}]
set macro_columns [llength $column_orientations]
set banks [expr {[llength $macros] / $macro_columns}]

set slot_width [snap $macro_width $site_width]
set slot_height [snap $macro_height $row_height]
set core_height [expr {[snap $south_strip $row_height] + $banks * $slot_height}]
lassign $die_size die_width die_height
set core_width [expr {$die_width - 2 * $core_margin}]
if {abs($die_height - 2 * $core_margin - $core_height) > 1e-3} {
  error "the frozen outline's height does not hold the macro stack and the south strip"
}
set planned [expr {($macro_area + $cell_area * (1 + $placed_growth)) / ($core_width * $core_height)}]
puts "floorplan: [llength $macros] macros [format %.0f $macro_area] um2, cells [format %.0f $cell_area] um2,\
  core [format %.2f $core_width] x [format %.2f $core_height] um, planned utilization [format %.3f $planned]"

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# MACROS
# Columns pair up with their pin edges facing each other: column 0 (mirrored) faces column 1,
# column 2 (mirrored) faces column 3, and columns 1 and 2 stand back to back in the middle.
# Each column holds one quarter of the codeword for all four banks, bank 0 at the south.
set channel [snap [expr {($core_width - $macro_columns * $slot_width) / 2}] $site_width]
set core_left $core_margin
set core_top [expr {$core_margin + $core_height}]
set column_x [list \
  $core_left \
  [expr {$core_left + $slot_width + $channel}] \
  [expr {$core_left + 2 * $slot_width + $channel}] \
  [expr {$core_left + $core_width - $slot_width}]]
# The router reaches the M4 pins of a register file only through an M5 track that runs along its
# pin edge, so each column moves right, by less than a track, until its pin edge lies on one.
lassign [[$block findTrackGrid [[ord::get_db_tech] findLayer M5]] getGridPatternX 0] track_origin track_count track_step
for {set column 0} {$column < $macro_columns} {incr column} {
  set x [expr {round([lindex $column_x $column] * $dbu)}]
  set pin_edge [expr {[lindex $column_orientations $column] eq "MY" ? $x + [$macro_master getWidth] : $x}]
  set shift [expr {(($track_origin - $pin_edge) % $track_step + $track_step) % $track_step}]
  lset column_x $column [expr {($x + $shift) / double($dbu)}]
}

# Its pins must also lie on M4 tracks, so each bank moves up by less than a track. The pins sit on
# one track pitch inside the macro, and neither orientation moves them in y.
lassign [[$block findTrackGrid [[ord::get_db_tech] findLayer M4]] getGridPatternY 0] track_origin track_count track_step
set pin_box [[$macro_master findMTerm $macro_track_pin] getBBox]
set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]

foreach inst $macros {
  if {![regexp {u_rf_b(\d+)_c(\d+)$} [$inst getName] -> bank column]} {
    error "register file [$inst getName] does not follow the u_rf_b<bank>_c<column> naming"
  }
  set x [lindex $column_x $column]
  set y [expr {round(($core_top - ($banks - $bank) * $slot_height) * $dbu)}]
  set y [expr {($y + (($track_origin - $y - $pin_y) % $track_step + $track_step) % $track_step) / double($dbu)}]
  set orientation [lindex $column_orientations $column]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

# KEEP-OUTS
# Rows stop at the site next to a macro's halo, and a column off the site grid would leave end caps
# under the blockages, so their edges are snapped to the sites on the side away from the macro.
proc to_site {x direction} {
  upvar site_width site_width core_left core_left
  set sites [expr {($x - $core_left) / $site_width}]
  set sites [expr {$direction eq "up" ? ceil($sites - 1e-6) : floor($sites + 1e-6)}]
  expr {$core_left + $sites * $site_width}
}

# Each column and its halo is blocked outright, so that global placement keeps out of the halo too.
for {set column 0} {$column < $macro_columns} {incr column} {
  set x [lindex $column_x $column]
  odb::dbBlockage_create $block \
    [expr {round([to_site [expr {$x - $macro_pin_halo}] up] * $dbu)}] \
    [expr {round(($core_top - $banks * $slot_height - $macro_halo_y) * $dbu)}] \
    [expr {round([to_site [expr {$x + $macro_width + $macro_pin_halo}] down] * $dbu)}] [expr {round($core_top * $dbu)}]
}

# A band beside each pin edge, past the row halo and its end caps, stays half empty for pin access
# and for the hold buffers that the register file inputs will need.
set endcap_width [expr {[[[ord::get_db] findMaster TAPCELL_ASAP7_75t_R] getWidth] / double($dbu)}]
set stack_bottom [expr {$core_top - $banks * $slot_height}]
for {set column 0} {$column < $macro_columns} {incr column} {
  set x [lindex $column_x $column]
  if {[lindex $column_orientations $column] eq "MY"} {
    set band_left [expr {[to_site [expr {$x + $macro_width + $macro_pin_halo}] up] + $endcap_width}]
  } else {
    set band_left [expr {[to_site [expr {$x - $macro_pin_halo}] down] - $endcap_width - $pin_band_width}]
  }
  set band [odb::dbBlockage_create $block \
    [expr {round($band_left * $dbu)}] [expr {round($stack_bottom * $dbu)}] \
    [expr {round(($band_left + $pin_band_width) * $dbu)}] [expr {round($core_top * $dbu)}]]
  $band setMaxDensity [expr {100 * $pin_band_density}]
}

# TAPS
# Rows stop short of every macro edge by the halo.
tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_pin_halo -halo_width_y $macro_halo_y

# SPARE CELLS
source flow/spare_cells.tcl

# POWER GRID
source flow/slice_pdn.tcl

# PINS
source flow/slice_pins.tcl

# SCAN FLOPS
source flow/scan_swap.tcl
global_connect

run_hooks after_floorplan
write_db $level_dir/2_floorplan.odb
write_def $level_dir/2_floorplan.def
