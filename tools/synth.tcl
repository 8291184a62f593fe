# Inputs come from the environment so that make can run one script for both levels.
set top $env(DESIGN_TOP)
set out $env(SYNTH_OUT)
set platform $env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM
file mkdir $out

set_thread_count $env(THREADS)

# LIBRARIES
# Slow corner. LVT and RVT come ahead of SLVT, and the macros come last since the first file sets the units.
foreach vt {LVT RVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
foreach lib $env(MACRO_LIBS) {
  read_liberty $lib
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef

# CELL CHOICE
set_dont_use $env(DONT_USE)

# REGISTERS
# Registers keep their RTL names and polarity, so that equivalence checking can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# DESIGN
foreach box $env(BLACK_BOXES) {
  read_rtl -blackbox $box
}
read_rtl -top $top {*}$env(RTL_FILES)
read_sdc -read_dir /opt/signoff $env(SDC_FILE)

synthesize -effort $env(SYNTH_EFFORT) -stages $out/stages

# REPORTS
report_results > $out/results.txt
report_estimate -path_count 4 > $out/estimate.txt
report_cell_usage -flat > $out/cells.txt
report_checks -path_count 20 -format end > $out/ends.txt
write_netlist $out/synth.v
