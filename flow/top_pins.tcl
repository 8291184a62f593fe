# A released pin map is kept as it was, so that the chip sees the same block.
if {[info exists pin_map]} {
  source $pin_map
  return
}

# Arrivals, clk and rst_n enter on the tile's west edge below the timer memory. Frames and the
# scheduler ports leave on the tile's north edge. AHB-Lite, TAP and scan sit on the south edge of
# the control strip. The notch edges and the east end carry none.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set west_width [expr {[[[$block findInst u_slice1] getBBox] xMin] / double($dbu) - $slice_halo}]
set timer_bottom [expr {[[[$block findInst $timer_macro] getBBox] yMin] / double($dbu)}]
set notch_top [expr {[[[$block findInst u_slice1] getBBox] yMin] / double($dbu) - $strip_height - $core_margin}]
set regions [dict create \
  left "left:[format %.2f [expr {$notch_top + 2}]]-[format %.2f [expr {$timer_bottom - 1}]]" \
  top "top:2.00-[format %.2f [expr {$west_width - $slice_halo - 2}]]" \
  bottom "bottom:2.00-[format %.2f [expr {$west_width - $slice_halo - 2}]]"]

foreach side $pin_sides {
  lassign $side edge patterns
  set names {}
  foreach port [$block getBTerms] {
    if {[$port getSigType] ne "SIGNAL"} continue
    foreach pattern $patterns {
      if {[string match $pattern [$port getName]]} {
        lappend names [$port getName]
        break
      }
    }
  }
  set_io_pin_constraint -region [dict get $regions $edge] -pin_names $names
}
place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical -corner_avoidance 2
