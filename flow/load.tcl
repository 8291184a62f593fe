set platform $::env(PLATFORM_DIR)
set top $::env(DESIGN_TOP)
set level_dir $::env(LEVEL_DIR)
set_thread_count $::env(THREADS)

proc run_hooks {step} {
  if {[info exists ::env(FLOW_HOOKS)]} {
    foreach hook [lsort [glob -nocomplain $::env(FLOW_HOOKS)/$step.tcl]] {
      source $hook
    }
  }
}

# TECHNOLOGY AND CELLS
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}

# SLOW CORNER
foreach vt {LVT RVT SLVT} {
  read_liberty $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
foreach lib $::env(MACRO_LIBS) {
  read_liberty $lib
}

source flow/$top.tcl
