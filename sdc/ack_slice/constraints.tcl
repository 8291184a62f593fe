# CLOCKS
if {$mode in {func mbist}} {
  set period 1176
} else {
  set period 10000
}
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The register files have only a typical view, so their own delays carry twice the derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# TEST CONTROLS
# test_mode is static in every mode. In test it bypasses the reset synchronizer, holds the register
# files idle and feeds their read path from the write data.
set_case_analysis [expr {$mode in {shift capture} ? 1 : 0}] [get_ports test_mode]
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
set outside [at_mean_arrival clk]
set test_budget [expr {0.4 * $period}]
set op_inputs [get_ports {op_valid op_kind op_fold op_row op_pn op_time op_eliciting op_mad cfg_default_mad mbist_run mbist_sel}]
set results [get_ports {op_ready rd_* ev_* cnt_* mbist_done mbist_fail mbist_sel_fail mbist_sel_addr}]
set test_inputs [get_ports {test_mode scan_en scan_in}]

if {$mode in {func mbist}} {
  set_input_delay {*}$outside -max 400 $op_inputs
  set_output_delay {*}$outside -max 700 $results
} else {
  set_input_delay {*}$outside -max $test_budget $op_inputs
  set_output_delay {*}$outside -max $test_budget $results
}
set_input_delay {*}$outside -min 0 $op_inputs
set_output_delay {*}$outside -min 0 $results

set_input_delay {*}$outside -max $test_budget $test_inputs
set_input_delay {*}$outside -min 0 $test_inputs
set_output_delay {*}$outside -max $test_budget [get_ports scan_out]
set_output_delay {*}$outside -min 0 [get_ports scan_out]

# RESET
if {$mode in {func mbist}} {
  # rst_n is asynchronous and reaches only the reset synchronizer, so it is bounded to one period and has no hold check.
  set_max_delay -ignore_clock_latency $period -from [get_ports rst_n]
  if {[info exists ::sdc_reset_removal]} {
    # The layout flow times the reset's removal as the test modes do, with the tester's release at
    # the clock edge, so that hold repair delays rst_n into the synchronizer by enough for both.
    set_input_delay {*}$outside -min 0 [get_ports rst_n]
  } else {
    # Hold is meaningless for the asynchronous reset input.
    set_false_path -hold -from [get_ports rst_n]
  }
} else {
  set_input_delay {*}$outside -max $test_budget [get_ports rst_n]
  set_input_delay {*}$outside -min 0 [get_ports rst_n]
}
