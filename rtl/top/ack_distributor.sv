// Arrival input register, slice queues and op arbiters in front of the four slices.
module ack_distributor #(
  parameter int QUEUE_DEPTH = 4
) (
  input  logic             clk,
  input  logic             core_rst,
  input  logic             eng_clear,
  input  logic             mbist_hold,
  input  logic             scan_en,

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

  localparam logic [1:0] KIND_ARRIVE  = 2'd0;
  localparam logic [1:0] KIND_READOUT = 2'd1;
  localparam logic [1:0] KIND_INIT    = 2'd2;
  localparam logic [1:0] KIND_CHECK   = 2'd3;

  // An op loaded here at edge e has its row written in the slice at edge e + 6.
  localparam int INIT_DELAY = 5;

  typedef struct packed {
    logic [10:0] conn;
    logic [61:0] pn;
    logic [23:0] time_us;
    logic        eliciting;
  } arrival_t;

  typedef struct packed {
    logic        init;                     // max_ack_delay rides in pn[11:0]
    logic [8:0]  row;
    logic [61:0] pn;
    logic [23:0] time_us;
    logic        eliciting;
  } queue_entry_t;

  logic clear;

  assign clear = core_rst | eng_clear;

  // ENGINE STATUS
  logic issue_on;

  always_ff @(posedge clk) begin
    if (clear) begin
      eng_ready <= 1'b0;
    end else begin
      eng_ready <= (&op_ready) && timer_ready;
    end
  end

  assign issue_on = eng_ready && !mbist_hold;

  // INPUT REGISTER PAIR
  // The registered ready stays high at one arrival per cycle, so a second
  // entry catches the arrival taken in the cycle in which the first stalls.
  arrival_t   arrival_in;
  arrival_t   arrival_head;
  logic       arrival_push;
  logic       arrival_pop;
  logic       arrival_head_valid;
  logic       pair_full;
  logic [1:0] head_slice;
  logic       head_behind_init;
  logic       pair_full_next;
  logic [3:0] queue_full;

  assign arrival_in.conn      = arr_conn;
  assign arrival_in.pn        = arr_pn;
  assign arrival_in.time_us   = arr_time;
  assign arrival_in.eliciting = arr_eliciting;

  assign arrival_push = arr_valid && arr_ready_q;
  assign head_slice   = arrival_head.conn[1:0];
  assign arrival_pop  = arrival_head_valid && !queue_full[head_slice] && !head_behind_init;

  ack_fifo #(
    .WIDTH ($bits(arrival_t)),
    .DEPTH (2)
  ) u_arrival (
    .clk        (clk),
    .clear      (clear),
    .scan_en    (scan_en),
    .push       (arrival_push),
    .push_data  (arrival_in),
    .pop        (arrival_pop),
    .head_valid (arrival_head_valid),
    .head_data  (arrival_head),
    .full       (pair_full)
  );

  assign pair_full_next = arrival_pop ? (pair_full && arrival_push)
                                      : (pair_full || (arrival_head_valid && arrival_push));

  always_ff @(posedge clk) begin
    if (clear) begin
      arr_ready_q <= 1'b0;
    end else begin
      arr_ready_q <= issue_on && !pair_full_next;
    end
  end

  // Arrivals of each slice in the pair
  logic [3:0][1:0] pair_count;

  for (genvar s = 0; s < 4; s++) begin : g_pair_count
    logic count_up;
    logic count_down;

    assign count_up   = arrival_push && (arr_conn[1:0] == s);
    assign count_down = arrival_pop && (head_slice == s);

    always_ff @(posedge clk) begin
      if (clear) begin
        pair_count[s] <= 2'd0;
      end else if (count_up && !count_down) begin
        pair_count[s] <= pair_count[s] + 2'd1;
      end else if (count_down && !count_up) begin
        pair_count[s] <= pair_count[s] - 2'd1;
      end
    end
  end

  // INIT REGISTER
  // The INIT is taken at once and held until the arrivals of its slice that
  // were accepted before it have left the pair. The next arrival of that
  // slice then waits one cycle while the INIT enters the queue ahead of it.
  logic        init_held;
  logic [10:0] init_held_conn;
  logic [11:0] init_held_mad;
  logic [1:0]  init_ahead;                 // arrivals of its slice still ahead of it
  logic [1:0]  init_slice;
  logic        init_take;
  logic        init_push;

  assign init_ready = issue_on && !init_held;
  assign init_take  = init_valid && init_ready;
  assign init_slice = init_held_conn[1:0];
  assign init_push  = init_held && (init_ahead == 2'd0) && !queue_full[init_slice];

  assign head_behind_init = init_held && (init_ahead == 2'd0) && (head_slice == init_slice);

  always_ff @(posedge clk) begin
    if (clear) begin
      init_held <= 1'b0;
    end else if (init_take) begin
      init_held <= 1'b1;
    end else if (init_push) begin
      init_held <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (init_take) begin
      init_held_conn <= init_conn;
      init_held_mad  <= init_mad;
      init_ahead     <= pair_count[init_conn[1:0]]
                        - 2'((arrival_pop && (head_slice == init_conn[1:0])));
    end else if (init_held && arrival_pop && (head_slice == init_slice)) begin
      init_ahead <= init_ahead - 2'd1;
    end
  end

  // SLICE QUEUES AND ARBITERS
  queue_entry_t arrival_entry;
  queue_entry_t init_entry;

  assign arrival_entry.init      = 1'b0;
  assign arrival_entry.row       = arrival_head.conn[10:2];
  assign arrival_entry.pn        = arrival_head.pn;
  assign arrival_entry.time_us   = arrival_head.time_us;
  assign arrival_entry.eliciting = arrival_head.eliciting;

  assign init_entry.init      = 1'b1;
  assign init_entry.row       = init_held_conn[10:2];
  assign init_entry.pn        = {50'd0, init_held_mad};
  assign init_entry.time_us   = 24'd0;
  assign init_entry.eliciting = 1'b0;

  logic [3:0] init_issue;

  for (genvar s = 0; s < 4; s++) begin : g_slice
    queue_entry_t             head;
    logic                     head_valid;
    logic                     push_arrival;
    logic                     push_init;
    logic                     readout_hit;
    logic                     fold;
    logic                     check_go;
    logic                     head_go;
    logic                     issue;

    assign push_arrival = arrival_pop && (head_slice == s);
    assign push_init    = init_push && (init_slice == s);

    ack_fifo #(
      .WIDTH ($bits(queue_entry_t)),
      .DEPTH (QUEUE_DEPTH)
    ) u_queue (
      .clk        (clk),
      .clear      (clear),
      .scan_en    (scan_en),
      .push       (push_arrival || push_init),
      .push_data  (push_init ? init_entry : arrival_entry),
      .pop        (head_go),
      .head_valid (head_valid),
      .head_data  (head),
      .full       (queue_full[s])
    );

    // Priority: READOUT, then CHECK, then the queue head. A READOUT for the
    // row of the head ARRIVE is folded into it and makes no event, so the
    // fold needs no credit.
    assign readout_hit = rdo_valid && eng_ready && (rdo_conn[1:0] == s);
    assign fold        = readout_hit && issue_on && head_valid && !head.init
                         && (head.row == rdo_conn[10:2]);
    assign check_go    = issue_on && !readout_hit && chk_valid[s] && ev_credit[s];
    assign head_go     = fold
                         || (issue_on && !readout_hit && !check_go && head_valid
                             && (head.init || ev_credit[s]));
    assign issue       = readout_hit || check_go || head_go;

    assign chk_ready[s] = check_go;
    assign ev_take[s]   = check_go || (head_go && !head.init && !fold);

    // Op register
    always_ff @(posedge clk) begin
      if (clear) begin
        op_valid[s] <= 1'b0;
      end else begin
        op_valid[s] <= issue;
      end
    end

    logic        issue_clk;
    logic        payload_clk;
    logic [1:0]  kind_q;
    logic        fold_q;
    logic [8:0]  row_q;
    logic [61:0] pn_q;
    logic [23:0] time_q;
    logic        eliciting_q;

    cg_wrap u_cg_issue (
      .clk       (clk),
      .en        (issue),
      .test_en   (scan_en),
      .gclk      (issue_clk)
    );

    cg_wrap u_cg_payload (
      .clk       (clk),
      .en        (head_go),
      .test_en   (scan_en),
      .gclk      (payload_clk)
    );

    always_ff @(posedge issue_clk) begin
      fold_q <= fold;
      if (fold) begin
        kind_q <= KIND_ARRIVE;
      end else if (readout_hit) begin
        kind_q <= KIND_READOUT;
      end else if (check_go) begin
        kind_q <= KIND_CHECK;
      end else begin
        kind_q <= head.init ? KIND_INIT : KIND_ARRIVE;
      end

      if (readout_hit) begin
        row_q <= rdo_conn[10:2];
      end else if (check_go) begin
        row_q <= chk_row[s];
      end else begin
        row_q <= head.row;
      end
    end

    always_ff @(posedge payload_clk) begin
      pn_q        <= head.pn;
      time_q      <= head.time_us;
      eliciting_q <= head.eliciting;
    end

    assign op_kind[s]      = kind_q;
    assign op_fold[s]      = fold_q;
    assign op_row[s]       = row_q;
    assign op_pn[s]        = pn_q;
    assign op_time[s]      = time_q;
    assign op_eliciting[s] = eliciting_q;

    assign op_mad[s]     = pn_q[11:0];
    assign init_issue[s] = op_valid[s] && (kind_q == KIND_INIT);
  end

  // INIT DONE
  // An INIT dropped by eng_clear gives no init_done. The register block ends
  // that write by itself.
  logic [INIT_DELAY-1:0] init_line;

  always_ff @(posedge clk) begin
    if (clear) begin
      init_line <= '0;
      init_done <= 1'b0;
    end else begin
      init_line <= {init_line[INIT_DELAY-2:0], |init_issue};
      init_done <= init_line[INIT_DELAY-1];
    end
  end

endmodule
