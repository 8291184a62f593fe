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

# CORNERS
# CORNERS lists the kit's corners to load (SS, TT, FF), the slow one by default. A single corner is
# read plainly. With several, each has its own libraries, and the macros' views are read for each:
# MACRO_LIBS_FF, where given, holds the fast views of blocks that have their own.
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : "SS"}]
if {[llength $corners] > 1} {
  define_corners {*}$corners
}
foreach corner $corners {
  set corner_option [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
  foreach vt {LVT RVT SLVT} {
    read_liberty {*}$corner_option $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty {*}$corner_option $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    read_liberty {*}$corner_option $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty {*}$corner_option $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty {*}$corner_option $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  set macro_libs $::env(MACRO_LIBS)
  if {[info exists ::env(MACRO_LIBS_$corner)]} {
    set macro_libs $::env(MACRO_LIBS_$corner)
  }
  foreach lib $macro_libs {
    read_liberty {*}$corner_option $lib
  }
}

source flow/$top.tcl
