// Row clearing after reset and after MBIST, and the op port's ready flag.
module slice_clear (
  input  logic       clk,
  input  logic       rst,
  input  logic       mbist_run,
  output logic       clear_we,          // write an empty row to every bank
  output logic [6:0] clear_addr,
  output logic       op_ready
);

  logic run_q;
  logic active;
  logic active_next;
  logic [6:0] addr;
  logic run_fell;

  assign run_fell = run_q & ~mbist_run;

  // A march leaves test patterns behind. Clearing restarts when it ends.
  always_comb begin
    if (mbist_run) begin
      active_next = 1'b0;
    end else if (run_fell) begin
      active_next = 1'b1;
    end else begin
      active_next = active & (addr != 7'd127);
    end
  end

  // The reset value starts a clearing pass at reset release.
  always_ff @(posedge clk) begin
    if (rst) begin
      run_q <= 1'b0;
      active <= 1'b1;
      addr <= '0;
      op_ready <= 1'b0;
    end else begin
      run_q <= mbist_run;
      active <= active_next;
      op_ready <= ~mbist_run & ~active_next;
      if (active & ~run_fell) begin
        addr <= addr + 7'd1;
      end else begin
        addr <= '0;
      end
    end
  end

  assign clear_we = active & ~rst;
  assign clear_addr = addr;

endmodule
