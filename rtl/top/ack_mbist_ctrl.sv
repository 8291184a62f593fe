// MBIST controller: takes the engine, runs every collar and collects the results.
module ack_mbist_ctrl (
  input  logic            clk,
  input  logic            rst,
  input  logic            start_ahb,
  input  logic            start_tap,
  input  logic            tap_reset,       // synchronized, ends a run the TAP started
  input  logic            eng_ready,
  output logic            eng_clear,
  output logic            mbist_hold,
  output logic            mbist_run,
  input  logic [3:0]      slice_done,
  input  logic [3:0]      slice_fail,
  input  logic            timer_done,
  input  logic            timer_fail,
  input  logic            stage_done,
  input  logic            stage_fail,
  input  logic [6:0]      sel,
  input  logic [3:0]      slice_sel_fail,
  input  logic [3:0][6:0] slice_sel_addr,
  input  logic [10:0]     timer_fail_addr,
  input  logic [5:0]      stage_fail_addr,
  output logic            busy,
  output logic            done,
  output logic            fail,
  output logic [15:0]     cycles,
  output logic            sel_fail,
  output logic [10:0]     sel_addr
);

  localparam logic [4:0] DRAIN_CYCLES = 5'd16;   // slice pipelines empty after eng_clear
  localparam logic [4:0] CLEAR_GUARD  = 5'd4;    // eng_ready has fallen by then

  typedef enum logic [1:0] {
    IDLE,
    DRAIN,
    RUN,
    CLEAR
  } state_t;

  state_t     state;
  logic [4:0] wait_count;
  logic       by_tap;
  logic       drain_abort;             // a TAP reset met the drain
  logic       abort;
  logic       all_done;
  logic       any_fail;

  assign abort    = by_tap && tap_reset;
  assign all_done = (&slice_done) && timer_done && stage_done;
  assign any_fail = (|slice_fail) || timer_fail || stage_fail;

  // SEQUENCE
  // A start while busy is ignored. The run drops every queued op with
  // eng_clear, waits for the slices to drain, marches, and then clears the
  // engine again before mbist_hold lets traffic back in. done and fail are
  // set when the march ends, so they are seen while busy is still high.
  // An abort in the drain is kept until the drain ends and then raises
  // mbist_run for one cycle, because the slices clear their rows only when
  // mbist_run falls and may still hold ops before then.
  always_ff @(posedge clk) begin
    if (rst) begin
      state      <= IDLE;
      eng_clear  <= 1'b0;
      mbist_hold <= 1'b0;
      mbist_run  <= 1'b0;
      busy       <= 1'b0;
      done       <= 1'b0;
      fail       <= 1'b0;
      by_tap     <= 1'b0;
      drain_abort <= 1'b0;
      wait_count <= '0;
    end else begin
      eng_clear <= 1'b0;
      case (state)
        IDLE: begin
          if (start_ahb || start_tap) begin
            state      <= DRAIN;
            eng_clear  <= 1'b1;
            mbist_hold <= 1'b1;
            busy       <= 1'b1;
            done       <= 1'b0;
            fail       <= 1'b0;
            by_tap     <= !start_ahb;
            drain_abort <= 1'b0;
            wait_count <= '0;
          end
        end

        DRAIN: begin
          wait_count <= wait_count + 5'd1;
          if (abort) begin
            drain_abort <= 1'b1;
          end
          if (wait_count == DRAIN_CYCLES - 5'd1) begin
            state     <= RUN;
            mbist_run <= 1'b1;
          end
        end

        RUN: begin
          if (abort || drain_abort || all_done) begin
            state      <= CLEAR;
            mbist_run  <= 1'b0;
            eng_clear  <= 1'b1;
            done       <= !abort && !drain_abort;
            fail       <= !abort && !drain_abort && any_fail;
            wait_count <= '0;
          end
        end

        CLEAR: begin
          if (wait_count != CLEAR_GUARD) begin
            wait_count <= wait_count + 5'd1;
          end else if (eng_ready) begin
            state      <= IDLE;
            mbist_hold <= 1'b0;
            busy       <= 1'b0;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // RUN LENGTH
  // Counts from the start through the drain to the end of the march, and
  // holds through the clearing.
  always_ff @(posedge clk) begin
    if (rst) begin
      cycles <= '0;
    end else if (state == IDLE && (start_ahb || start_tap)) begin
      cycles <= '0;
    end else if ((state == DRAIN || state == RUN) && cycles != '1) begin
      cycles <= cycles + 16'd1;
    end
  end

  // RESULT SELECT
  // Index 0 to 63 is slice index/16, macro index%16. 64 is the timer RAM and
  // 65 the staging RAM. Other indices read as passing.
  always_ff @(posedge clk) begin
    if (rst) begin
      sel_fail <= 1'b0;
      sel_addr <= '0;
    end else if (sel < 7'd64) begin
      sel_fail <= slice_sel_fail[sel[5:4]];
      sel_addr <= {4'd0, slice_sel_addr[sel[5:4]]};
    end else if (sel == 7'd64) begin
      sel_fail <= timer_fail;
      sel_addr <= timer_fail_addr;
    end else if (sel == 7'd65) begin
      sel_fail <= stage_fail;
      sel_addr <= {5'd0, stage_fail_addr};
    end else begin
      sel_fail <= 1'b0;
      sel_addr <= '0;
    end
  end

endmodule
