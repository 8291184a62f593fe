set platform $::env(PLATFORM_DIR)
set work $::env(IR_WORK)
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 1}]

# LAYOUT
foreach lef $::env(IR_LEFS) {
  read_lef $lef
}
read_def $work/flat.def
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# RESISTANCE
# The platform gives each routing layer's resistance per um at its minimum width, and each cut's.
# It leaves out the layers above the last that it gives, which take that layer's sheet resistance.
set handle [open $platform/setRC.tcl]
set rc [read $handle]
close $handle
set sheet {}
foreach {- layer kilohms} [regexp -all -inline {set_layer_rc -layer (\S+) -resistance (\S+)} $rc] {
  set width [expr {[[$tech findLayer $layer] getWidth] / double($dbu)}]
  dict set sheet $layer [expr {$kilohms * 1000.0 * $width}]
}
set cut {}
foreach {- layer kilohms} [regexp -all -inline {set_layer_rc -via (\S+) -resistance (\S+)} $rc] {
  dict set cut $layer [expr {$kilohms * 1000.0}]
}
set from $::env(IR_TOP_METAL_FROM)
if {![dict exists $sheet $from]} {
  error "ir_flat: the platform gives no resistance for $from"
}
set last_cut [lindex [dict keys $cut] end]
foreach layer [$tech getLayers] {
  set name [$layer getName]
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > 0} {
    if {![dict exists $sheet $name]} {
      if {[$layer getRoutingLevel] < [[$tech findLayer $from] getRoutingLevel]} {
        error "ir_flat: the platform gives no resistance for $name"
      }
      dict set sheet $name [dict get $sheet $from]
    }
    $layer setResistance [dict get $sheet $name]
  } elseif {[$layer getType] eq "CUT" && [regexp {^V[1-9]$} $name]} {
    if {![dict exists $cut $name]} {
      dict set cut $name [dict get $cut $last_cut]
    }
    $layer setResistance [dict get $cut $name]
  }
}
puts "resistance: sheet $sheet"
puts "resistance: cut $cut"

# POWER
# Each cell draws its own power from the sign-off runs, the stated power of a macro included.
set handle [open $work/power.tsv]
set power {}
while {[gets $handle line] >= 0} {
  lassign [split $line "\t"] name watts
  dict set power $name $watts
}
close $handle
set count 0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {![dict exists $power $name]} {
    error "ir_flat: no power for $name"
  }
  set_pdnsim_inst_power -inst [$inst getName] -power [dict get $power $name]
  incr count
}
puts "power: $count cells"

# ANALYSIS
lassign $::env(IR_NETS) power_net ground_net
set_pdnsim_net_voltage -net $power_net -voltage $::env(IR_SUPPLY)
set_pdnsim_net_voltage -net $ground_net -voltage 0
foreach net [list $power_net $ground_net] {
  analyze_power_grid -net $net -vsrc $work/$net.sources -voltage_file $work/$net.voltage.csv \
    -error_file $work/$net.errors
}
puts "IR FLAT SOLVED"
