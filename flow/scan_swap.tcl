# Each DFFHQNx<n> becomes SDFHx<n> of the same threshold. The new cell keeps the old name, place and
# nets, with SI and SE left open until the chains are stitched after global placement. Flops of the
# clocks in scan_excluded_clocks stay as they are, and so do the spare flops.
source flow/scan_domains.tcl
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> size vt]} {
    continue
  }
  if {[string match $spare_prefix* [$inst getName]]} {
    continue
  }
  if {[clock_root [[$inst findITerm CLK] getNet]] in $scan_excluded_clocks} {
    continue
  }
  set scan_master [[ord::get_db] findMaster SDFHx${size}_ASAP7_75t_$vt]
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create [ord::get_db_block] $scan_master $name]
  foreach {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  incr swapped
}
puts "scan: $swapped flops swapped for scan flops"
