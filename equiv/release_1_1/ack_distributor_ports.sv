// Release 1.1 distributor under the port list that both releases share.
module ack_distributor_ports (
  input  logic             clk,
  input  logic             core_rst,
  input  logic             eng_clear,
  input  logic             mbist_hold,
  input  logic             test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic             scan_en,
  /* verilator lint_on UNUSEDSIGNAL */

  // ARRIVALS
  input  logic             arr_valid,
  output logic             arr_ready_q,    // ANDed with the rst_n pin at the top
  input  logic [10:0]      arr_conn,
  input  logic [61:0]      arr_pn,
  input  logic [23:0]      arr_time,
  input  logic             arr_eliciting,

  // REQUESTS
  input  logic             rdo_valid,
  input  logic [10:0]      rdo_conn,

  // INIT
  input  logic             init_valid,
  input  logic [10:0]      init_conn,
  input  logic [11:0]      init_mad,
  output logic             init_ready,
  output logic             init_done,

  // TIMER
  input  logic [3:0]       chk_valid,
  input  logic [3:0][8:0]  chk_row,
  output logic [3:0]       chk_ready,
  input  logic [3:0]       ev_credit,
  output logic [3:0]       ev_take,        // ARRIVE or CHECK issued at this edge
  input  logic             timer_ready,

  // SLICE OPS
  input  logic [3:0]       op_ready,
  output logic [3:0]       op_valid,
  output logic [3:0][1:0]  op_kind,
  output logic [3:0]       op_fold,
  output logic [3:0][8:0]  op_row,
  output logic [3:0][61:0] op_pn,
  output logic [3:0][23:0] op_time,
  output logic [3:0]       op_eliciting,
  output logic [3:0][11:0] op_mad,

  output logic             eng_ready
);

  ack_distributor u_distributor (
    .test_mode (test_mode),
    .*
  );

endmodule
