// IEEE 1149.1 test access port with the MBIST and scan-mode instructions.
module ack_tap (
  input  logic        tck,
  input  logic        trst_n,
  input  logic        rst_n,               // core reset pin, for the selection handshake
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  output logic        test_mode,
  output logic        tap_reset,           // the controller is in Test-Logic-Reset
  output logic        start_req,
  input  logic        start_ack,
  output logic        sel_req,
  output logic [6:0]  sel_data,
  input  logic        sel_ack,
  input  logic        result_seq,
  input  logic [21:0] result_hold,         // {selection, result}
  output logic        result_seen
);

  // INSTRUCTIONS
  localparam logic [3:0] IR_IDCODE       = 4'h1;
  localparam logic [3:0] IR_MBIST_START  = 4'h8;
  localparam logic [3:0] IR_MBIST_SEL    = 4'h9;
  localparam logic [3:0] IR_MBIST_RESULT = 4'hA;
  localparam logic [3:0] IR_SCAN_MODE    = 4'hC;

  localparam logic [31:0] IDCODE_VALUE   = 32'h1BEC_A001;

  // Codes as in the informative state assignment of the standard
  typedef enum logic [3:0] {
    TEST_LOGIC_RESET = 4'hF,
    RUN_TEST_IDLE    = 4'hC,
    SELECT_DR        = 4'h7,
    CAPTURE_DR       = 4'h6,
    SHIFT_DR         = 4'h2,
    EXIT1_DR         = 4'h1,
    PAUSE_DR         = 4'h3,
    EXIT2_DR         = 4'h0,
    UPDATE_DR        = 4'h5,
    SELECT_IR        = 4'h4,
    CAPTURE_IR       = 4'hE,
    SHIFT_IR         = 4'hA,
    EXIT1_IR         = 4'h9,
    PAUSE_IR         = 4'hB,
    EXIT2_IR         = 4'h8,
    UPDATE_IR        = 4'hD
  } tap_state_t;

  tap_state_t  state;
  tap_state_t  next_state;
  logic [3:0]  ir;
  logic [3:0]  ir_next;
  logic [3:0]  ir_shift;
  logic [31:0] dr_shift;
  logic        start_ack_sync;
  logic        sel_ack_sync;
  logic        result_seq_sync;
  logic        sel_rst_n;
  logic [21:0] result;

  // CONTROLLER
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: next_state = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        next_state = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       next_state = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         next_state = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         next_state = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         next_state = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         next_state = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        next_state = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       next_state = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         next_state = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         next_state = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         next_state = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         next_state = tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR:        next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
      default:          next_state = TEST_LOGIC_RESET;
    endcase
  end

  always_comb begin
    if (next_state == TEST_LOGIC_RESET) begin
      ir_next = IR_IDCODE;
    end else if (state == UPDATE_IR) begin
      ir_next = ir_shift;
    end else begin
      ir_next = ir;
    end
  end

  // State, instruction and test_mode reset asynchronously and stay out of
  // the scan chains, because they hold test_mode through shift.
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state     <= TEST_LOGIC_RESET;
      tap_reset <= 1'b1;
      ir        <= IR_IDCODE;
      test_mode <= 1'b0;
    end else begin
      state     <= next_state;
      tap_reset <= (next_state == TEST_LOGIC_RESET);
      ir        <= ir_next;
      test_mode <= (ir_next == IR_SCAN_MODE);
    end
  end

  // INSTRUCTION REGISTER
  always_ff @(posedge tck) begin
    if (state == CAPTURE_IR) begin
      ir_shift <= 4'b0001;
    end else if (state == SHIFT_IR) begin
      ir_shift <= {tdi, ir_shift[3:1]};
    end
  end

  // DATA REGISTERS
  // One shift register serves every data register. tdi enters at the top
  // bit of the selected length, and the 1-bit registers use bit 0 alone.
  // MBIST_SEL captures the core's selection register, which the AHB side
  // also writes, rather than the last value that the TAP sent.
  always_ff @(posedge tck) begin
    if (state == CAPTURE_DR) begin
      case (ir)
        IR_IDCODE:       dr_shift <= IDCODE_VALUE;
        IR_MBIST_START:  dr_shift <= {31'd0, result[0]};
        IR_MBIST_SEL:    dr_shift <= {25'd0, result[21:15]};
        IR_MBIST_RESULT: dr_shift <= {17'd0, result[14:0]};
        default:         dr_shift <= '0;
      endcase
    end else if (state == SHIFT_DR) begin
      case (ir)
        IR_IDCODE:       dr_shift       <= {tdi, dr_shift[31:1]};
        IR_MBIST_SEL:    dr_shift[6:0]  <= {tdi, dr_shift[6:1]};
        IR_MBIST_RESULT: dr_shift[15:0] <= {tdi, dr_shift[15:1]};
        default:         dr_shift[0]    <= tdi;
      endcase
    end
  end

  // TEST DATA OUT
  // Changes on the falling edge, half a period before the tester samples it.
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo <= 1'b0;
    end else if (state == SHIFT_IR) begin
      tdo <= ir_shift[0];
    end else if (state == SHIFT_DR) begin
      tdo <= dr_shift[0];
    end else begin
      tdo <= 1'b0;
    end
  end

  // CORE REQUESTS
  // Four-phase handshakes with the core. An update that finds its handshake
  // still busy is dropped.
  sync2 #(
    .W (3)
  ) u_core_sync (
    .clk (tck),
    .d   ({start_ack, sel_ack, result_seq}),
    .q   ({start_ack_sync, sel_ack_sync, result_seq_sync})
  );

  // MBIST start
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      start_req <= 1'b0;
    end else if (state == TEST_LOGIC_RESET) begin
      start_req <= 1'b0;
    end else if (start_req && start_ack_sync) begin
      start_req <= 1'b0;
    end else if (state == UPDATE_DR && ir == IR_MBIST_START && dr_shift[0]
                 && !start_req && !start_ack_sync) begin
      start_req <= 1'b1;
    end
  end

  // MBIST selection
  // A raised request and its data hold until the core acknowledges, through
  // a TAP reset too. Only a core reset, which clears the core's selection
  // anyway, ends the handshake on this side. Its synchronizer has no scan
  // bypass, since these flops stay outside the chains; in capture rst_n
  // still clears them through the second stage's preset.
  reset_sync u_sel_reset (
    .clk       (tck),
    .rst_n_in  (rst_n),
    .test_mode (1'b0),
    .rst_n_out (sel_rst_n)
  );

  always_ff @(posedge tck or negedge sel_rst_n) begin
    if (!sel_rst_n) begin
      sel_req  <= 1'b0;
      sel_data <= '0;
    end else if (sel_req && sel_ack_sync) begin
      sel_req <= 1'b0;
    end else if (state == UPDATE_DR && ir == IR_MBIST_SEL && !sel_req && !sel_ack_sync) begin
      sel_req  <= 1'b1;
      sel_data <= dr_shift[6:0];
    end
  end

  // CORE RESULT
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      result_seen <= 1'b0;
      result      <= '0;
    end else if (result_seq_sync != result_seen) begin
      result_seen <= result_seq_sync;
      result      <= result_hold;
    end
  end

endmodule
