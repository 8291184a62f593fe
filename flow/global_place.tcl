source flow/load.tcl

read_db $level_dir/2_floorplan.odb
set ::sdc_scan_enable_free 1
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
set_dont_use $::env(DONT_USE)
set_routing_layers -signal $routing_layers
run_hooks after_read_sdc

# FIRST PLACEMENT
# Wire length alone, to give the pins and the scan chains their order.
global_placement -skip_io -density $place_density
source $pin_script

# SCAN CHAINS
source flow/scan_stitch.tcl

# TIMING-DRIVEN PLACEMENT
global_placement -timing_driven -density $place_density
detailed_placement
check_placement
run_hooks after_global_place

write_db $level_dir/3_gplace.odb
write_def $level_dir/3_gplace.def
write_verilog $level_dir/3_gplace.v
