set lib_dir $env(PLATFORM_DIR)/lib/NLDM

set_thread_count $env(THREADS)

# LIBRARIES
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

# REGISTERS
# Constant and equal registers stay under their RTL names, so that the texts of both releases hold
# the same registers. Only unread ones go.
set_register_policy keep
set_keep_registers

# DESIGN
# Reads past the end of an array take the value that the text fixes, the same in both releases, so
# that the gate texts of the two can be compared with every register paired.
read_rtl -top $env(DESIGN_TOP) -undefined fixed {*}$env(RTL_FILES)

# The text is written after bit-blasting and before any optimisation, and nothing is mapped.
synthesize -dump blast=$env(GATES_OUT) -stop_after blast
