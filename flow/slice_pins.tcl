# A released pin map is kept as it was, so that the chip sees the same block.
if {[info exists pin_map]} {
  source $pin_map
  return
}

# Every pin sits on the south edge, where the strip or the top tile meets the slice.
foreach side $pin_sides {
  lassign $side edge patterns
  set names {}
  foreach port [[ord::get_db_block] getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$port getName]] && [$port getSigType] eq "SIGNAL"} {
        lappend names [$port getName]
        break
      }
    }
  }
  set_io_pin_constraint -region $edge:* -pin_names $names
}
place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical -corner_avoidance 2
