# CLOCKS
# In shift and capture the tester drives clk and hclk at one period, and they are timed together.
if {$mode in {func mbist}} {
  set core_period 1176
  set fabric_period 2000
} else {
  set core_period 10000
  set fabric_period 10000
}
set tap_period 20000
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name hclk -period $fabric_period [get_ports hclk]
create_clock -name tck -period $tap_period [get_ports tck]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -setup 60 [get_clocks {hclk tck}]
set_clock_uncertainty -hold 8 [get_clocks {clk hclk tck}]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAMs have only a typical view, so their own delays carry twice the derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram7_2048x39 */fakeram7_64x256}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram7_2048x39 */fakeram7_64x256}]

# TEST CONTROLS
# test_mode is the TAP's SCAN_MODE register, static in every mode. The register keeps the
# complement on QN, so the pin is held at 1 outside test.
set_case_analysis [expr {$mode in {shift capture} ? 0 : 1}] [get_pins {u_ctrl.u_tap.test_mode*/QN}]
# scan_en selects the scan path and opens the clock gates only while shifting, so that in capture
# the gates' own enables act. The layout flow leaves it free, so that the scan paths and the
# scan_en tree are repaired as well.
if {![info exists ::sdc_scan_enable_free]} {
  set_case_analysis [expr {$mode eq "shift" ? 1 : 0}] [get_ports scan_en]
}

# PORT DRIVERS AND LOADS
# Timing views are written without the driver, which would be counted into every arc of the view.
if {![info exists ::sdc_without_drivers]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]
set tap [at_mean_arrival tck]
set test_budget [expr {0.4 * $core_period}]
set arrivals [get_ports {arr_valid arr_conn arr_pn arr_time arr_eliciting now_us}]
set scheduler_inputs [get_ports {frm_ready req_valid req_conn due_ready}]
set scheduler_outputs [get_ports {frm_valid frm_data frm_conn frm_last frm_bytes req_ready due_valid due_conn}]
set fabric_inputs [get_ports {hsel haddr htrans hwrite hsize hwdata hready}]
set fabric_outputs [get_ports {hrdata hreadyout hresp}]

if {$mode in {func mbist}} {
  set_input_delay {*}$core -max 470 $arrivals
  set_output_delay {*}$core -max 470 [get_ports arr_ready]
  set_input_delay {*}$core -max 590 $scheduler_inputs
  set_output_delay {*}$core -max 590 $scheduler_outputs
  set_input_delay {*}$fabric -max 900 $fabric_inputs
  set_output_delay {*}$fabric -max 900 $fabric_outputs
} else {
  set_input_delay {*}$core -max $test_budget [concat $arrivals $scheduler_inputs]
  set_output_delay {*}$core -max $test_budget [concat [get_ports arr_ready] $scheduler_outputs]
  set_input_delay {*}$fabric -max $test_budget $fabric_inputs
  set_output_delay {*}$fabric -max $test_budget $fabric_outputs
}
set_input_delay {*}$core -min 0 [concat $arrivals $scheduler_inputs]
set_output_delay {*}$core -min 0 [concat [get_ports arr_ready] $scheduler_outputs]
set_input_delay {*}$fabric -min 0 $fabric_inputs
set_output_delay {*}$fabric -min 0 $fabric_outputs

# Scan ports count against clk, whose flops start and end most chains.
set_input_delay {*}$core -max $test_budget [get_ports {scan_en scan_in}]
set_input_delay {*}$core -min 0 [get_ports {scan_en scan_in}]
set_output_delay {*}$core -max $test_budget [get_ports scan_out]
set_output_delay {*}$core -min 0 [get_ports scan_out]
# Every scan_out is gated by scan_en at its pin, so it can switch only while shifting. The layout
# flow leaves scan_en free and would time these paths at the functional period, so they are left
# out of setup there. Sign-off holds them in shift, where scan_en is 1.
if {[info exists ::sdc_scan_enable_free] && $mode in {func mbist}} {
  set_false_path -setup -to [get_ports scan_out]
}

set_input_delay {*}$tap -max [expr {0.4 * $tap_period}] [get_ports {tms tdi}]
set_input_delay {*}$tap -min 0 [get_ports {tms tdi}]
set_output_delay {*}$tap -max [expr {0.4 * $tap_period}] [get_ports tdo]
set_output_delay {*}$tap -min 0 [get_ports tdo]

# RESETS
# rst_n, hresetn and trst_n are asynchronous. Each reaches its reset synchronizer and, for rst_n,
# the gates that drop arr_ready and req_ready at once. In shift and capture the synchronizers are
# bypassed, so rst_n and hresetn become inputs of their own clocks there.
if {$mode in {func mbist}} {
  set asynchronous_resets [get_ports {rst_n hresetn trst_n}]
} else {
  set asynchronous_resets [get_ports trst_n]
  set_input_delay {*}$core -max $test_budget [get_ports rst_n]
  set_input_delay {*}$core -min 0 [get_ports rst_n]
  set_input_delay {*}$fabric -max $test_budget [get_ports hresetn]
  set_input_delay {*}$fabric -min 0 [get_ports hresetn]
}
# Asynchronous resets are bounded by one core period.
set_max_delay -ignore_clock_latency $core_period -from $asynchronous_resets
# Hold is meaningless for asynchronous reset inputs.
set_false_path -hold -from $asynchronous_resets
# The slices' timing view has no arcs on their own rst_n, which goes straight to their reset
# synchronizers, so the bound ends at the slice pins.
set_max_delay -ignore_clock_latency $core_period -to [get_pins {u_slice*/rst_n}]

# CROSSINGS
# The three clocks are asynchronous in func and mbist. Crossings go through two-flop synchronizers
# or carry held data behind a synchronized qualifier, so each is bounded by the shorter period.
set domains {clk hclk tck}
foreach launch $domains {
  foreach capture $domains {
    if {$launch eq $capture} continue
    if {$mode in {shift capture} && "tck" ni [list $launch $capture]} continue
    set bound [expr {min([get_property [get_clocks $launch] period], [get_property [get_clocks $capture] period])}]
    # Asynchronous crossing: a bound on the data path, no hold check.
    set_max_delay -ignore_clock_latency $bound -from [get_clocks $launch] -to [get_clocks $capture]
    # Asynchronous crossing: hold has no meaning between unrelated clocks.
    set_false_path -hold -from [get_clocks $launch] -to [get_clocks $capture]
  }
}
