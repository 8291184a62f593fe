// Simulation model of the 2048x39 single-port RAM.
module fakeram7_2048x39 (
  output logic [38:0] rd_out,
  input  logic [38:0] wd_in,
  input  logic [10:0] addr_in,
  input  logic        we_in,
  input  logic        ce_in,
  input  logic        clk
);

  logic [38:0] mem [2048];
  string       path;
  int          flip_seen;

  initial begin
    path = $sformatf("%m");
    flip_seen = macro_fault_pkg::flip_seq;
  end

  // A pending flip is applied ahead of a write to the same word, which then
  // overwrites it. A write leaves rd_out as it was.
  always @(posedge clk) begin
    if (macro_fault_pkg::flip_seq != flip_seen) begin
      flip_seen <= macro_fault_pkg::flip_seq;
      if (macro_fault_pkg::aimed_at(path) && macro_fault_pkg::flip_addr < 2048) begin
        mem[macro_fault_pkg::flip_addr] <= mem[macro_fault_pkg::flip_addr] ^ macro_fault_pkg::flip_mask[38:0];
      end
    end
    if (ce_in && we_in) begin
      mem[addr_in] <= wd_in;
    end
    if (ce_in && !we_in) begin
      logic [38:0] word;
      word = mem[addr_in];
      if (macro_fault_pkg::stuck_on && int'(addr_in) == macro_fault_pkg::stuck_addr
          && macro_fault_pkg::stuck_bit < 39 && macro_fault_pkg::aimed_at(path)) begin
        word[macro_fault_pkg::stuck_bit] = macro_fault_pkg::stuck_value;
      end
      rd_out <= word;
    end
  end

  // IDLE WATCH
  always @(posedge clk) begin
    if (macro_fault_pkg::hold_idle && ce_in !== 1'b0) begin
      $error("%s: ce_in %b while the macros are held idle", path, ce_in);
    end
  end

endmodule
