# One line a clock pin and corner: the early and late arrival, in ps, of the clock's rising edge
# as a rise at the pin. Registers and macros alike, for scripts/clock_report.py.
proc write_clock_arrivals {file} {
  set scenes [lmap scene [sta::scenes] {$scene name}]
  set out [open $file w]
  puts $out "pin\tcell\tcorner\tearly\tlate"
  foreach pin [all_registers -clock_pins] {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    foreach scene $scenes {
      set options [expr {[llength $scenes] > 1 ? [list -scene $scene] : {}}]
      with_output_to_variable text [list report_arrival {*}$options -digits 3 $pin]
      if {[regexp {\(\S+ \^\) r (-?[\d.]+):(-?[\d.]+)} $text -> early late]} {
        puts $out "[get_full_name $pin]\t$cell\t$scene\t$early\t$late"
      }
    }
  }
  close $out
}
