// Release 1.1 timer under the port list that both releases share.
module ack_timer_ports (
  input  logic             clk,
  input  logic             core_rst,
  input  logic             eng_clear,
  input  logic             test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic             scan_en,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [23:0]      now_us,         // from the top input register

  // SLICE EVENTS
  input  logic [3:0]       ev_valid,
  input  logic [3:0][1:0]  ev_kind,
  input  logic [3:0][8:0]  ev_row,
  input  logic [3:0][23:0] ev_time,
  input  logic [3:0][11:0] ev_mad,

  // DISTRIBUTOR
  input  logic [3:0]       ev_take,
  output logic [3:0]       ev_credit,
  output logic [3:0]       chk_valid,
  output logic [3:0][8:0]  chk_row,
  input  logic [3:0]       chk_ready,
  output logic             timer_ready,    // every entry cleared

  // DUE NOTICES
  output logic             due_valid,
  input  logic             due_ready,
  output logic [10:0]      due_conn,

  // MBIST
  input  logic             mbist_run,
  output logic             mbist_done,
  output logic             mbist_fail,
  output logic [10:0]      mbist_fail_addr
);

  ack_timer u_timer (
    .test_mode (test_mode),
    .*
  );

endmodule
