// ACK timer: deadline entries in the timer RAM, slice event FIFOs, sweep and due notices.
module ack_timer #(
  parameter int EVENT_DEPTH = 8,
  parameter int DUE_DEPTH   = 16
) (
  input  logic             clk,
  input  logic             core_rst,
  input  logic             eng_clear,
  input  logic             test_mode,
  input  logic             scan_en,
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

  localparam logic [1:0] EV_ARM           = 2'd0;
  localparam logic [1:0] EV_IMMEDIATE     = 2'd1;
  localparam logic [1:0] EV_CHECK         = 2'd2;  // mad[0] set when pending
  localparam logic [1:0] EV_ARM_NOW       = 2'd3;

  // An op issued at edge e has its event in the event register at edge e + 6.
  localparam int EVENT_DELAY = 7;

  localparam int HELD_BITS  = $clog2(EVENT_DEPTH + 1);
  localparam int CLAIM_BITS = $clog2(DUE_DEPTH + 1);

  typedef struct packed {
    logic [1:0]  kind;
    logic [8:0]  row;
    logic [23:0] time_us;
    logic [11:0] mad;
    logic        parity;                   // entry parity for an ARM word
  } event_t;

  logic clear;

  assign clear = core_rst | eng_clear;

  // MBIST HOLD
  // mbist_run is taken through a register, since it comes from the control
  // strip and only pauses the port. The macro wrapper ignores the port while
  // the march runs.
  logic mbist_run_q;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      mbist_run_q <= 1'b0;
    end else begin
      mbist_run_q <= mbist_run;
    end
  end

  // CLEARING
  // Every entry is written zero after reset and after each eng_clear. The
  // walk pauses while MBIST owns the macro and restarts at the next eng_clear.
  logic        clearing;
  logic [10:0] clear_addr;
  logic        clear_write;

  assign clear_write = clearing && !mbist_run_q;

  always_ff @(posedge clk) begin
    if (clear) begin
      clearing   <= 1'b1;
      clear_addr <= 11'd0;
    end else if (clear_write) begin
      clear_addr <= clear_addr + 11'd1;
      if (clear_addr == 11'h7ff) begin
        clearing <= 1'b0;
      end
    end
  end

  assign timer_ready = !clearing;

  // EVENT REGISTERS
  logic [3:0]   event_in_valid;
  event_t [3:0] event_in;

  for (genvar s = 0; s < 4; s++) begin : g_event_in
    logic        event_clk;
    logic [1:0]  kind_q;
    logic [8:0]  row_q;
    logic [23:0] time_q;
    logic [11:0] mad_q;

    always_ff @(posedge clk) begin
      if (clear) begin
        event_in_valid[s] <= 1'b0;
      end else begin
        event_in_valid[s] <= ev_valid[s];
      end
    end

    cg_wrap u_cg_event (
      .clk       (clk),
      .en        (ev_valid[s]),
      .test_en   (scan_en),
      .gclk      (event_clk)
    );

    always_ff @(posedge event_clk) begin
      kind_q <= ev_kind[s];
      row_q  <= ev_row[s];
      time_q <= ev_time[s];
      mad_q  <= ev_mad[s];
    end

    assign event_in[s].kind    = kind_q;
    assign event_in[s].row     = row_q;
    assign event_in[s].time_us = time_q;
    assign event_in[s].mad     = mad_q;
    assign event_in[s].parity  = ~(^{time_q, mad_q});
  end

  // CREDITS AND EVENT FIFOS
  // Each ARRIVE or CHECK issued to a slice holds a credit until its event
  // leaves the FIFO, or until its slot in the issue line shows no event. An
  // event with no issue behind it (a slice draining after eng_clear) is dropped.
  logic [3:0]                 event_pop;
  logic [3:0]                 event_head_valid;
  event_t [3:0]               event_head;

  for (genvar s = 0; s < 4; s++) begin : g_event
    logic [EVENT_DELAY-1:0] issue_line;
    logic [HELD_BITS-1:0]   held;
    logic [HELD_BITS-1:0]   held_next;
    logic                   expected;
    logic                   accept;
    logic                   release_credit;
    logic                   unused_events_full;

    always_ff @(posedge clk) begin
      if (clear) begin
        issue_line <= '0;
      end else begin
        issue_line <= {issue_line[EVENT_DELAY-2:0], ev_take[s]};
      end
    end

    assign expected       = issue_line[EVENT_DELAY-1];
    assign accept         = expected && event_in_valid[s];
    assign release_credit = expected && !event_in_valid[s];

    assign held_next = held
                       + HELD_BITS'(ev_take[s])
                       - HELD_BITS'(release_credit)
                       - HELD_BITS'(event_pop[s]);

    always_ff @(posedge clk) begin
      if (clear) begin
        held         <= '0;
        ev_credit[s] <= 1'b0;
      end else begin
        held         <= held_next;
        ev_credit[s] <= held_next < HELD_BITS'(EVENT_DEPTH);
      end
    end

    ack_fifo #(
      .WIDTH ($bits(event_t)),
      .DEPTH (EVENT_DEPTH)
    ) u_events (
      .clk        (clk),
      .clear      (clear),
      .scan_en    (scan_en),
      .push       (accept),
      .push_data  (event_in[s]),
      .pop        (event_pop[s]),
      .head_valid (event_head_valid[s]),
      .head_data  (event_head[s]),
      .full       (unused_events_full)
    );
  end

  // PORT ARBITER
  // The sweep is guaranteed one read in eight cycles and takes every cycle
  // that no write needs. Each cycle applies one write and, from another
  // slice, one IMMEDIATE, which needs no port cycle.
  logic        running;
  logic [2:0]  sweep_slot;
  logic        sweep_want;
  logic        sweep_first;
  logic        sweep_read;
  logic [10:0] sweep_addr;
  logic [3:0]  write_ready;
  logic [3:0]  immediate_ready;
  logic [3:0]  pending_ready;
  logic [1:0]  write_next;
  logic [1:0]  immediate_next;
  logic        write_any;
  logic [1:0]  write_slice;
  logic        immediate_any;
  logic [1:0]  immediate_slice;
  event_t      write_pick;

  function automatic logic [2:0] round_robin(input logic [3:0] request, input logic [1:0] first);
    logic [2:0] grant;
    grant = {1'b0, first};
    for (int k = 3; k >= 0; k--) begin
      if (request[first + 2'(k)]) begin
        grant = {1'b1, first + 2'(k)};
      end
    end
    return grant;
  endfunction

  assign running = timer_ready && !mbist_run_q;

  always_ff @(posedge clk) begin
    if (clear) begin
      sweep_slot <= 3'd0;
    end else begin
      sweep_slot <= sweep_slot + 3'd1;
    end
  end

  assign sweep_first = sweep_want && (sweep_slot == 3'd0);

  // A CHECK_PENDING or ARM_NOW write and an IMMEDIATE would both push a due
  // notice, so IMMEDIATEs wait while such a write is ready.
  for (genvar s = 0; s < 4; s++) begin : g_ready
    logic immediate;
    logic notice;

    assign immediate          = event_head[s].kind == EV_IMMEDIATE;
    assign notice             = (event_head[s].kind == EV_ARM_NOW)
                                || ((event_head[s].kind == EV_CHECK) && event_head[s].mad[0]);
    assign write_ready[s]     = running && event_head_valid[s] && !immediate && !sweep_first;
    assign pending_ready[s]   = write_ready[s] && notice;
    assign immediate_ready[s] = running && event_head_valid[s] && immediate && !(|pending_ready);
  end

  assign {write_any, write_slice}         = round_robin(write_ready, write_next);
  assign {immediate_any, immediate_slice} = round_robin(immediate_ready, immediate_next);

  always_ff @(posedge clk) begin
    if (clear) begin
      write_next     <= 2'd0;
      immediate_next <= 2'd0;
    end else begin
      if (write_any) begin
        write_next <= write_slice + 2'd1;
      end
      if (immediate_any) begin
        immediate_next <= immediate_slice + 2'd1;
      end
    end
  end

  assign write_pick = event_head[write_slice];
  assign sweep_read = sweep_want && (sweep_first || !write_any);

  for (genvar s = 0; s < 4; s++) begin : g_pop
    assign event_pop[s] = (write_any && (write_slice == s))
                          || (immediate_any && (immediate_slice == s));
  end

  // PORT REGISTER
  logic        port_ce;
  logic        port_we;
  logic [10:0] port_addr;
  logic [38:0] port_wdata;
  logic [38:0] event_word;
  logic [38:0] ram_rdata;
  logic        port_clk;

  always_comb begin
    case (write_pick.kind)
      EV_ARM,
      EV_ARM_NOW:       event_word = {write_pick.parity, write_pick.mad, write_pick.time_us, 2'b01};
      EV_CHECK:         event_word = {37'd0, {2{write_pick.mad[0]}}};
      default:          event_word = 39'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      port_ce <= 1'b0;
    end else begin
      port_ce <= clear_write || write_any || sweep_read;
    end
  end

  cg_wrap u_cg_port (
    .clk       (clk),
    .en        (clear_write || write_any || sweep_read),
    .test_en   (scan_en),
    .gclk      (port_clk)
  );

  always_ff @(posedge port_clk) begin
    port_we    <= !sweep_read;
    port_addr  <= clear_write ? clear_addr : (sweep_read ? sweep_addr : {write_pick.row, write_slice});
    port_wdata <= write_any ? event_word : 39'd0;
  end

  mem_timer u_mem_timer (
    .clk             (clk),
    .rst             (core_rst),
    .test_mode       (test_mode),
    .ce              (port_ce),
    .we              (port_we),
    .addr            (port_addr),
    .wdata           (port_wdata),
    .rdata           (ram_rdata),
    .mbist_run       (mbist_run),
    .mbist_done      (mbist_done),
    .mbist_fail      (mbist_fail),
    .mbist_fail_addr (mbist_fail_addr)
  );

  // SWEEP
  logic [CLAIM_BITS-1:0] due_claim;        // due FIFO entries plus reserved slots
  logic                  give_back;

  ack_sweep u_sweep (
    .clk       (clk),
    .clear     (clear),
    .scan_en   (scan_en),
    .run       (running),
    .due_room  (due_claim < CLAIM_BITS'(DUE_DEPTH - 1)),
    .now_us    (now_us),
    .want      (sweep_want),
    .read      (sweep_read),
    .addr      (sweep_addr),
    .ram_rdata (ram_rdata),
    .chk_valid (chk_valid),
    .chk_row   (chk_row),
    .chk_ready (chk_ready),
    .give_back (give_back)
  );

  // DUE NOTICES
  // Every sweep read reserves a slot until its result needs no CHECK or its
  // CHECK_PENDING fills the slot. The sweep stops one slot short of full
  // because an IMMEDIATE or an ARM_NOW can claim one in the same cycle, never
  // both. Either notice is dropped when it finds no room, since its entry
  // stays armed. An ARM_NOW notice is pushed from the write path, as a
  // CHECK_PENDING is, but claims its slot as an IMMEDIATE does.
  logic        arm_now_push;
  logic        immediate_push;
  logic        pending_push;             // from the write path: CHECK_PENDING, or ARM_NOW with room
  logic        idle_done;
  logic        due_pop;
  logic        due_pop_q;
  logic        unused_due_full;

  assign arm_now_push   = write_any && (write_pick.kind == EV_ARM_NOW) && (due_claim < CLAIM_BITS'(DUE_DEPTH));
  assign immediate_push = immediate_any && (due_claim < CLAIM_BITS'(DUE_DEPTH));
  assign pending_push   = write_any && (((write_pick.kind == EV_CHECK) && write_pick.mad[0]) || arm_now_push);
  assign idle_done      = write_any && (write_pick.kind == EV_CHECK) && !write_pick.mad[0];
  assign due_pop        = due_valid && due_ready;

  // A delivered notice frees its claim one cycle late, since due_ready
  // arrives late from the north edge. The claim only errs high.
  always_ff @(posedge clk) begin
    if (clear) begin
      due_pop_q <= 1'b0;
    end else begin
      due_pop_q <= due_pop;
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      due_claim <= '0;
    end else begin
      due_claim <= due_claim
                   + CLAIM_BITS'(sweep_read)
                   + CLAIM_BITS'(immediate_push || arm_now_push)
                   - CLAIM_BITS'(due_pop_q)
                   - CLAIM_BITS'(give_back)
                   - CLAIM_BITS'(idle_done);
    end
  end

  // The FIFO head is a register, so due_valid and due_conn leave from flops.
  ack_fifo #(
    .WIDTH (11),
    .DEPTH (DUE_DEPTH)
  ) u_due (
    .clk        (clk),
    .clear      (clear),
    .scan_en    (scan_en),
    .push       (immediate_push || pending_push),
    .push_data  (pending_push ? {write_pick.row, write_slice}
                              : {event_head[immediate_slice].row, immediate_slice}),
    .pop        (due_pop),
    .head_valid (due_valid),
    .head_data  (due_conn),
    .full       (unused_due_full)
  );

endmodule
