source flow/load.tcl

# A mode's constraints as the routed layout resolves them: the port budgets count from the mean
# arrival of the built tree, which the extracted wires set, so the SPEF is read ahead of the SDC.
read_db $level_dir/$::env(VIEW_DB)
read_spef $::env(VIEW_SPEF)
set ::clock_tree_built 1
set mode $::env(VIEW_MODE)
read_sdc sdc/$top/$mode.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl

write_sdc $::env(VIEW_DIR)/${top}_$mode.sdc
