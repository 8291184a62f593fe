// March C- sequencer that drives one or more macros of the same depth.
module mbist_seq #(
  parameter int AW = 7                 // address bits, depth 2**AW
) (
  input  logic          clk,
  input  logic          rst,
  input  logic          run,
  output logic          active,        // the collar owns the macro pins
  output logic [AW-1:0] addr,
  output logic          read,
  output logic          write,
  output logic          wbit,          // every data bit written
  output logic          clear,         // comparators restart
  output logic          check,         // read data is on the macro outputs
  output logic          expect_bit,
  output logic [AW-1:0] check_addr,
  output logic          done
);

  // Elements, one operation a cycle:
  //   0 up(w0)  1 up(r0,w1)  2 up(r1,w0)  3 down(r0,w1)  4 down(r1,w0)  5 up(r0)
  typedef enum logic [1:0] {
    IDLE,
    MARCH,
    DRAIN,
    DONE
  } state_t;

  state_t     state;
  logic       run_q;
  logic [2:0] element;
  logic       phase;                   // second operation of a two-operation element
  logic       two_ops;
  logic       down;
  logic       last_op;
  logic       last_addr;
  logic       next_down;

  // ELEMENT DECODE
  assign two_ops   = (element != 3'd0) && (element != 3'd5);
  assign down      = (element == 3'd3) || (element == 3'd4);
  assign next_down = (element == 3'd2) || (element == 3'd3);
  assign last_op   = !two_ops || phase;
  assign last_addr = down ? (addr == '0) : (addr == '1);

  // MACRO OPERATIONS
  // The pins go back at the edge where run is seen low, one cycle before the state leaves MARCH,
  // so that the clearing that follows an aborted march owns its first write.
  assign active     = (state == MARCH) && run_q;
  assign read       = active && (element == 3'd5 || (two_ops && !phase));
  assign write      = active && (element == 3'd0 || (two_ops && phase));
  assign wbit       = (element == 3'd1) || (element == 3'd3);
  assign clear      = (state == IDLE) && run_q;
  assign done       = (state == DONE);

  // SEQUENCE
  always_ff @(posedge clk) begin
    if (rst) begin
      run_q <= 1'b0;
      state <= IDLE;
    end else begin
      run_q <= run;
      case (state)
        IDLE: begin
          if (run_q) begin
            state <= MARCH;
          end
        end
        MARCH: begin
          if (!run_q) begin
            state <= IDLE;
          end else if (last_op && last_addr && element == 3'd5) begin
            state <= DRAIN;
          end
        end
        DRAIN: begin
          state <= run_q ? DONE : IDLE;
        end
        DONE: begin
          if (!run_q) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state != MARCH) begin
      element <= 3'd0;
      addr    <= '0;
      phase   <= 1'b0;
    end else if (!last_op) begin
      phase <= 1'b1;
    end else begin
      phase <= 1'b0;
      if (!last_addr) begin
        addr <= down ? addr - 1'b1 : addr + 1'b1;
      end else begin
        element <= element + 3'd1;
        addr    <= next_down ? '1 : '0;
      end
    end
  end

  // COMPARE ALIGNMENT
  // Reads are synchronous, so the compare runs one cycle after the read.
  always_ff @(posedge clk) begin
    if (rst) begin
      check <= 1'b0;
    end else begin
      check <= read;
    end
    expect_bit <= (element == 3'd2) || (element == 3'd4);
    check_addr <= addr;
  end

endmodule
