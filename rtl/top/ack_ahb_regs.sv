// AHB-Lite slave of the register map, in the fabric clock domain.
module ack_ahb_regs (
  input  logic        hclk,
  input  logic        fabric_rst,
  input  logic        hsel,
  input  logic [11:0] haddr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]  htrans,              // NONSEQ and SEQ are treated alike
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,
  input  logic        core_up,             // core registers can be reached
  input  logic [3:0]  status,              // STATUS bits, synchronized
  output logic        xing_valid,
  output logic [36:0] xing_data,           // {write, word[3:0], wdata}
  output logic        xing_abort,
  input  logic        xing_ready,
  input  logic        xing_done,
  input  logic [32:0] xing_rsp             // {error, rdata}
);

  localparam logic [31:0] ID_VALUE = 32'h4245_4301;

  typedef enum logic [2:0] {
    IDLE,
    ERROR_FIRST,
    ERROR_SECOND,
    CORE_ISSUE,
    CORE_WAIT,
    RESET_HOLD
  } state_t;

  state_t     state;
  logic       accept;
  logic [9:0] word;
  logic       legal;
  logic       local_reg;
  logic       write_q;
  logic [3:0] word_q;
  logic       legal_q;
  logic       local_q;
  logic [2:0] recent_accept;               // accepts of the last three cycles

  // ADDRESS PHASE DECODE
  // Words 0 and 1 (ID and STATUS, both read-only) are answered here without
  // wait states. Words 2 to 11 live in the core domain and are reached
  // through the crossing, which also refuses the core's own read-only words.
  assign accept    = hsel && htrans[1] && hready;
  assign word      = haddr[11:2];
  assign local_reg = (word <= 10'd1);
  assign legal     = (hsize == 3'd2) && (haddr[1:0] == 2'b00) && (word <= 10'd11)
                  && !(hwrite && local_reg);

  // CROSSING
  assign xing_valid = (state == CORE_ISSUE) && core_up && xing_ready;
  assign xing_data  = {write_q, word_q, hwdata};
  assign xing_abort = (state == CORE_WAIT) && !core_up;

  // TRANSFER STATE
  // The reset synchronizer releases two edges after hresetn, and the master
  // may start a transfer in the first cycle. Such a transfer is held with
  // wait states and answered once the reset has ended.
  // A hold may last only as long as the reset window that started it. Taking it from the last
  // three accepts, and not from the state alone, clears a state that powered up as RESET_HOLD,
  // which would otherwise carry a phantom transfer out of reset.
  always_ff @(posedge hclk) begin
    recent_accept <= {recent_accept[1:0], accept};
  end

  always_ff @(posedge hclk) begin
    if (fabric_rst) begin
      hresp <= 1'b0;
      if (accept || (state == RESET_HOLD && |recent_accept)) begin
        state     <= RESET_HOLD;
        hreadyout <= 1'b0;
      end else begin
        state     <= IDLE;
        hreadyout <= 1'b1;
        hrdata    <= '0;
      end
    end else begin
      case (state)
        IDLE,
        ERROR_SECOND: begin
          hresp     <= 1'b0;
          hreadyout <= 1'b1;
          state     <= IDLE;
          if (accept) begin
            if (!legal || (!local_reg && !core_up)) begin
              state     <= ERROR_FIRST;
              hresp     <= 1'b1;
              hreadyout <= 1'b0;
            end else if (!local_reg) begin
              state     <= CORE_ISSUE;
              hreadyout <= 1'b0;
            end else if (!hwrite) begin
              hrdata <= (word[0] == 1'b0) ? ID_VALUE : {28'd0, status};
            end
          end
        end

        RESET_HOLD: begin
          if (!legal_q || (!local_q && !core_up)) begin
            state <= ERROR_FIRST;
            hresp <= 1'b1;
          end else if (!local_q) begin
            state <= CORE_ISSUE;
          end else begin
            state     <= IDLE;
            hreadyout <= 1'b1;
            if (!write_q) begin
              hrdata <= (word_q[0] == 1'b0) ? ID_VALUE : {28'd0, status};
            end
          end
        end

        ERROR_FIRST: begin
          state     <= ERROR_SECOND;
          hreadyout <= 1'b1;
        end

        CORE_ISSUE: begin
          if (!core_up) begin
            state <= ERROR_FIRST;
            hresp <= 1'b1;
          end else if (xing_ready) begin
            state <= CORE_WAIT;
          end
        end

        CORE_WAIT: begin
          if (!core_up || (xing_done && xing_rsp[32])) begin
            state <= ERROR_FIRST;
            hresp <= 1'b1;
          end else if (xing_done) begin
            state     <= IDLE;
            hreadyout <= 1'b1;
            hrdata    <= xing_rsp[31:0];
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge hclk) begin
    if (accept && hreadyout) begin
      write_q <= hwrite;
      word_q  <= word[3:0];
      legal_q <= legal;
      local_q <= local_reg;
    end
  end

endmodule
