// Core-domain registers behind the AHB crossing, and the core side of the TAP crossings.
module ack_core_regs (
  input  logic        clk,
  input  logic        rst,

  // AHB CROSSING
  input  logic        req_valid,
  input  logic [36:0] req_data,            // {write, word[3:0], wdata}
  output logic        req_done,
  output logic [32:0] req_rsp,             // {error, rdata}

  // ENGINE
  input  logic        eng_ready,
  input  logic        eng_clear,
  input  logic        mbist_hold,
  output logic [4:0]  cfg_exponent,
  output logic [11:0] cfg_default_mad,
  output logic        init_valid,
  output logic [10:0] init_conn,
  output logic [11:0] init_mad,
  input  logic        init_ready,
  input  logic        init_done,
  input  logic [3:0]  cnt_single,
  input  logic [3:0]  cnt_double,
  input  logic [3:0]  cnt_drop,
  output logic        core_alive,          // out of reset, for the AHB side
  output logic        core_ready,          // engine takes traffic, for STATUS
  input  logic        status_seen,         // AHB side has taken status_word
  output logic        status_seq,
  output logic [2:0]  status_word,         // {fail, done, busy} for STATUS

  // MBIST
  output logic        start_ahb,
  output logic        start_tap,
  output logic        tap_reset_sync,
  output logic [6:0]  mbist_sel,
  input  logic        mbist_busy,
  input  logic        mbist_done,
  input  logic        mbist_fail,
  input  logic [15:0] mbist_cycles,
  input  logic        sel_fail,
  input  logic [10:0] sel_addr,

  // TAP CROSSING
  input  logic        tap_reset,
  input  logic        tap_start_req,
  output logic        tap_start_ack,
  input  logic        tap_sel_req,
  input  logic [6:0]  tap_sel_data,
  output logic        tap_sel_ack,
  input  logic        tap_result_seen,
  output logic        tap_result_seq,
  output logic [21:0] tap_result           // {mbist_sel, sel_addr, sel_fail, fail, done, busy}
);

  // WORD OFFSETS
  localparam logic [3:0] WORD_EXPONENT    = 4'd2;
  localparam logic [3:0] WORD_DEFAULT_MAD = 4'd3;
  localparam logic [3:0] WORD_INIT        = 4'd4;
  localparam logic [3:0] WORD_CNT_SINGLE  = 4'd5;
  localparam logic [3:0] WORD_CNT_DOUBLE  = 4'd6;
  localparam logic [3:0] WORD_CNT_DROP    = 4'd7;
  localparam logic [3:0] WORD_MBIST_CTRL  = 4'd8;
  localparam logic [3:0] WORD_MBIST_STAT  = 4'd9;
  localparam logic [3:0] WORD_MBIST_SEL   = 4'd10;
  localparam logic [3:0] WORD_MBIST_RES   = 4'd11;

  localparam logic [4:0] EXPONENT_MAX     = 5'd20;

  typedef enum logic [1:0] {
    INIT_IDLE,
    INIT_OFFER,
    INIT_WAIT
  } init_state_t;

  logic        write;
  logic [3:0]  word;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] wdata;                      // reserved bits are ignored
  /* verilator lint_on UNUSEDSIGNAL */
  logic        engine_ready;
  logic        read_only;
  logic        out_of_range;
  logic        init_refused;
  logic        refused;
  logic        write_hit [16];
  logic [31:0] read_value;
  logic        init_write;
  logic        init_finish;
  logic        init_fail;
  init_state_t init_state;

  logic [3:0]  single_q;
  logic [3:0]  double_q;
  logic [3:0]  drop_q;
  logic [31:0] count_single;
  logic [31:0] count_double;
  logic [31:0] count_drop;

  logic        start_req_sync;
  logic        sel_req_sync;
  logic        result_seen_sync;
  logic [21:0] result_now;
  logic        status_seen_sync;
  logic [2:0]  status_now;

  assign {write, word, wdata} = req_data;

  // REFUSED WRITES
  // A refused write is answered ERROR and changes nothing. INIT is refused
  // whenever the engine is not ready rather than held, because the clearing
  // after a core reset is far longer than an AHB master should wait.
  assign engine_ready = eng_ready && !mbist_hold;
  assign read_only    = (word == WORD_MBIST_STAT) || (word == WORD_MBIST_RES);
  assign out_of_range = (word == WORD_EXPONENT) && (wdata[4:0] > EXPONENT_MAX);
  assign init_refused = (word == WORD_INIT) && !engine_ready;
  assign refused      = req_valid && write && (read_only || out_of_range || init_refused);

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      write_hit[i] = req_valid && write && !refused && (word == i[3:0]);
    end
  end

  // READ DATA
  always_comb begin
    case (word)
      WORD_EXPONENT:    read_value = {27'd0, cfg_exponent};
      WORD_DEFAULT_MAD: read_value = {20'd0, cfg_default_mad};
      WORD_CNT_SINGLE:  read_value = count_single;
      WORD_CNT_DOUBLE:  read_value = count_double;
      WORD_CNT_DROP:    read_value = count_drop;
      WORD_MBIST_STAT:  read_value = {mbist_cycles, 13'd0, mbist_fail, mbist_done, mbist_busy};
      WORD_MBIST_SEL:   read_value = {25'd0, mbist_sel};
      WORD_MBIST_RES:   read_value = {5'd0, sel_addr, 15'd0, sel_fail};
      default:          read_value = '0;
    endcase
  end

  // RESPONSE
  // An accepted INIT answers once the slice has executed it. A MBIST start
  // drops queued work at eng_clear, so an INIT in flight then answers ERROR
  // rather than waiting for an init_done that never comes.
  assign init_write  = write_hit[WORD_INIT];
  assign init_finish = ((init_state == INIT_OFFER) && eng_clear)
                    || ((init_state == INIT_WAIT) && (init_done || eng_clear));
  assign init_fail   = !((init_state == INIT_WAIT) && init_done);

  assign req_done = (req_valid && !init_write) || init_finish;
  assign req_rsp  = init_finish ? {init_fail, 32'd0} : {refused, read_value};

  // CONFIGURATION
  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_exponent    <= 5'd3;
      cfg_default_mad <= 12'd25;
      mbist_sel       <= '0;
    end else begin
      if (write_hit[WORD_EXPONENT]) begin
        cfg_exponent <= wdata[4:0];
      end
      if (write_hit[WORD_DEFAULT_MAD]) begin
        cfg_default_mad <= wdata[11:0];
      end
      if (write_hit[WORD_MBIST_SEL]) begin
        mbist_sel <= wdata[6:0];
      end else if (sel_req_sync && !tap_sel_ack) begin
        mbist_sel <= tap_sel_data;
      end
    end
  end

  // INIT
  always_ff @(posedge clk) begin
    if (rst) begin
      init_state <= INIT_IDLE;
      init_valid <= 1'b0;
    end else begin
      case (init_state)
        INIT_IDLE: begin
          if (init_write) begin
            init_state <= INIT_OFFER;
            init_valid <= 1'b1;
          end
        end
        INIT_OFFER: begin
          if (eng_clear) begin
            init_state <= INIT_IDLE;
            init_valid <= 1'b0;
          end else if (init_ready) begin
            init_state <= INIT_WAIT;
            init_valid <= 1'b0;
          end
        end
        INIT_WAIT: begin
          if (init_done || eng_clear) begin
            init_state <= INIT_IDLE;
          end
        end
        default: begin
          init_state <= INIT_IDLE;
          init_valid <= 1'b0;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (init_write && init_state == INIT_IDLE) begin
      init_conn <= wdata[10:0];
      init_mad  <= wdata[27:16];
    end
  end

  // ERROR COUNTERS
  // The slice pulses are registered first because they arrive from across
  // the strip. A clearing write keeps the events of its own cycle.
  always_ff @(posedge clk) begin
    if (rst) begin
      single_q <= '0;
      double_q <= '0;
      drop_q   <= '0;
    end else begin
      single_q <= cnt_single;
      double_q <= cnt_double;
      drop_q   <= cnt_drop;
    end
  end

  ack_counter u_count_single (
    .clk   (clk),
    .rst   (rst),
    .clear (write_hit[WORD_CNT_SINGLE]),
    .inc   (single_q),
    .count (count_single)
  );

  ack_counter u_count_double (
    .clk   (clk),
    .rst   (rst),
    .clear (write_hit[WORD_CNT_DOUBLE]),
    .inc   (double_q),
    .count (count_double)
  );

  ack_counter u_count_drop (
    .clk   (clk),
    .rst   (rst),
    .clear (write_hit[WORD_CNT_DROP]),
    .inc   (drop_q),
    .count (count_drop)
  );

  // STATUS FOR THE AHB SIDE
  always_ff @(posedge clk) begin
    if (rst) begin
      core_alive <= 1'b0;
      core_ready <= 1'b0;
    end else begin
      core_alive <= 1'b1;
      core_ready <= engine_ready;
    end
  end

  // MBIST STATUS FOR THE AHB SIDE
  // busy, done and fail cross as one word, so that no STATUS read mixes the bits of two states.
  // A new word is held only once the AHB side has taken the last one, and status_seq toggles to
  // tell it that a word is held.
  assign status_now = {mbist_fail, mbist_done, mbist_busy};

  sync2 #(
    .W (1)
  ) u_status_sync (
    .clk (clk),
    .d   (status_seen),
    .q   (status_seen_sync)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      status_seq  <= 1'b0;
      status_word <= '0;
    end else if (status_seen_sync == status_seq && status_word != status_now) begin
      status_seq  <= !status_seq;
      status_word <= status_now;
    end
  end

  // MBIST START
  assign start_ahb = write_hit[WORD_MBIST_CTRL] && wdata[0];
  assign start_tap = start_req_sync && !tap_start_ack;

  // TAP REQUESTS
  // Four-phase handshakes whose acknowledge is the synchronized request one
  // cycle late. A request that rises while the core is in reset is dropped.
  sync2 #(
    .W (4)
  ) u_tap_sync (
    .clk (clk),
    .d   ({tap_reset, tap_start_req, tap_sel_req, tap_result_seen}),
    .q   ({tap_reset_sync, start_req_sync, sel_req_sync, result_seen_sync})
  );

  always_ff @(posedge clk) begin
    tap_start_ack <= start_req_sync;
    tap_sel_ack   <= sel_req_sync;
  end

  // TAP RESULT
  // tap_result changes only after the TAP has taken the previous value, and
  // tap_result_seq tells it that a new one is held. The value is also sent
  // again while the TAP is in reset, which clears the TAP's copy, and zero is
  // offered throughout a core reset, so that neither side keeps a stale copy.
  assign result_now = {mbist_sel, sel_addr, sel_fail, mbist_fail, mbist_done, mbist_busy};

  always_ff @(posedge clk) begin
    if (rst) begin
      tap_result_seq <= !result_seen_sync;
      tap_result     <= '0;
    end else if (result_seen_sync == tap_result_seq && (tap_result != result_now || tap_reset_sync)) begin
      tap_result_seq <= !tap_result_seq;
      tap_result     <= result_now;
    end
  end

endmodule
