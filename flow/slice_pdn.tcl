add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2, straps on M5 and M6. The M6 straps are the slice's supply pins, since the
# top reaches the slice from M7.
define_pdn_grid -name core -voltage_domains CORE -pins $pdn_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# REGISTER FILES
# Their M4 supply bars join M5 straps of their own, three of each net across every column. The core
# pitch alone left a single pair over two of the four columns, and their drop over the limit.
define_pdn_grid -name register_files -macro -cells fakeregfile_128x64 -voltage_domains CORE
add_pdn_stripe -grid register_files -layer M5 -width 0.12 -spacing 0.072 -pitch $macro_strap_pitch \
  -offset $macro_strap_offset
add_pdn_connect -grid register_files -layers {M4 M5}
add_pdn_connect -grid register_files -layers {M5 M6}

pdngen
