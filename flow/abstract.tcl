source flow/load.tcl

read_db $level_dir/4_place.odb

# The view is written without port drivers, which would be counted into every arc.
set ::sdc_without_drivers 1
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
# Asynchronous inputs leave the view without arcs. The top bounds its wires to them by
# set_max_delay, and the slice's own constraints bound them inside.
set_false_path -from [get_ports $view_asynchronous_inputs]
estimate_parasitics -placement

# Signals and supplies of the slice fill M1 to M6 over its whole area, so the top crosses it on M7 only.
write_abstract_lef -bloat_occupied_layers $level_dir/$top.lef
write_timing_model -library_name ${top}_ss $level_dir/${top}_ss.lib
