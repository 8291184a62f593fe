add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Bumps stand on a 50 um grid with VDD and VSS alternating. M8 and M9 carry no signals and may be
# at most 2 um wide, so they form a dense mesh whose lines of each net include the bump lines. M7
# straps every m7_pitch carry the supply down to the cell rails and to the slices' M6 pins. The
# cut pitches keep the vias of M6 to M7 and of M8 to M9 apart by the deck's spacing.
define_pdn_grid -name core -voltage_domains CORE -pins $pdn_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing [expr {$m7_pitch / 2 - 0.544}] -pitch $m7_pitch -offset 2.0
foreach layer {M8 M9} {
  add_pdn_stripe -grid core -layer $layer -width $mesh_width -spacing [expr {$mesh_pitch / 2 - $mesh_width}] \
    -pitch $mesh_pitch -offset $bump_offset
}
add_pdn_connect -grid core -layers {M1 M2}
# The stacks from the rails to every M7 strap cross M3 to M6 under the strap. Left off the tracks
# and a full strap wide, their pads cost the strip two horizontal tracks each and most vertical
# tracks in the gcell, so they stand on the tracks and four cuts wide. Their V6 cuts left at the
# default pitch stand 34 nm apart, under the deck's 45 nm.
add_pdn_connect -grid core -layers {M2 M7} -ongrid {M3 M4 M5 M6} -max_columns 4 -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SLICES
define_pdn_grid -name slices -macro -cells $slice_master -voltage_domains CORE
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078

# MEMORIES
# Their M4 supply bars join the M7 straps that cross them through stacked vias.
define_pdn_grid -name memories -macro -cells {fakeram7_2048x39 fakeram7_64x256} -voltage_domains CORE
add_pdn_connect -grid memories -layers {M4 M7} -cut_pitch 0.078

pdngen
