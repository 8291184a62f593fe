set platform $::env(PLATFORM_DIR)
set corner $::env(FLAT_CORNER)
set report_dir $::env(FLAT_REPORTS)
file mkdir $report_dir
set_thread_count $::env(THREADS)

# LIBRARIES
# One corner a session. With several loaded, generated latencies and macro views mix the corners.
foreach vt {LVT RVT SLVT} {
  read_liberty $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}

# NETLISTS
# The blocks' netlists come first and define their modules, so the top links them in place of
# their timing views.
foreach netlist $::env(FLAT_NETLISTS) {
  read_verilog $netlist
}
link_design $::env(FLAT_TOP)

# PARASITICS AND CONSTRAINTS
proc read_parasitics {} {
  read_spef $::env(FLAT_TOP_SPEF)
  foreach instance $::env(FLAT_BLOCKS) {
    read_spef -path $instance $::env(FLAT_BLOCK_SPEF)
  }
}

read_parasitics
set ::clock_tree_built 1
foreach sdc $::env(FLAT_SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
# The register files inside the blocks have only a typical view. Their own constraints double the
# derate on them, which the top's constraints leave out.
set register_files [get_lib_cells -quiet */fakeregfile_128x64]
if {[llength $register_files]} {
  set_timing_derate -early -cell_delay 0.90 $register_files
  set_timing_derate -late -cell_delay 1.10 $register_files
}
# The constraints set port loads, which take effect on annotated nets only once the parasitics are read again.
read_parasitics

# REPORTS
report_parasitic_annotation -report_unannotated > $report_dir/annotation.txt

# Drivers of nets with no load (unused adder outputs, a spare clock leaf) carry no parasitics and
# time nothing, so only the others count.
set unannotated [open $report_dir/unannotated_loaded.txt w]
set loaded 0
foreach line [split [exec cat $report_dir/annotation.txt] "\n"] {
  if {![regexp {^\s+(\S+)$} $line -> name]} continue
  set net [get_nets -of_objects [get_pins $name]]
  if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    puts $unannotated $name
    incr loaded
  }
}
close $unannotated
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $report_dir/setup_paths.txt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > $report_dir/hold_paths.txt
report_check_types -violators > $report_dir/violators.txt

report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
puts "instances [llength [get_cells -hierarchical *]]"
puts "unannotated loaded drivers $loaded"
