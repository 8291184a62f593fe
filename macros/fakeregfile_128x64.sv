// Simulation model of the 128x64 two-port register file.
module fakeregfile_128x64 (
  output logic [63:0] rdata_out,
  input  logic [63:0] wdata_in,
  input  logic [6:0]  raddr_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wmask_in,
  input  logic        wen_in,
  input  logic        ren_in,
  input  logic        wclk,
  input  logic        rclk
);

  logic [63:0] mem [128];
  string       path;
  int          flip_seen;

  initial begin
    path = $sformatf("%m");
    flip_seen = macro_fault_pkg::flip_seq;
  end

  // WRITE PORT
  // A pending flip is applied at a write-clock edge, ahead of a write to the
  // same word, which then overwrites the flipped bits it covers.
  always @(posedge wclk) begin
    if (macro_fault_pkg::flip_seq != flip_seen) begin
      flip_seen <= macro_fault_pkg::flip_seq;
      if (macro_fault_pkg::aimed_at(path) && macro_fault_pkg::flip_addr < 128) begin
        mem[macro_fault_pkg::flip_addr] <= mem[macro_fault_pkg::flip_addr] ^ macro_fault_pkg::flip_mask[63:0];
      end
    end
    if (wen_in) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // IDLE WATCH
  always @(posedge wclk) begin
    if (macro_fault_pkg::hold_idle && wen_in !== 1'b0) begin
      $error("%s: wen_in %b while the macros are held idle", path, wen_in);
    end
  end

  always @(posedge rclk) begin
    if (macro_fault_pkg::hold_idle && ren_in !== 1'b0) begin
      $error("%s: ren_in %b while the macros are held idle", path, ren_in);
    end
  end

  // READ PORT
  always @(posedge rclk) begin
    if (ren_in) begin
      logic [63:0] word;
      word = mem[raddr_in];
      if (macro_fault_pkg::stuck_on && int'(raddr_in) == macro_fault_pkg::stuck_addr
          && macro_fault_pkg::stuck_bit < 64 && macro_fault_pkg::aimed_at(path)) begin
        word[macro_fault_pkg::stuck_bit] = macro_fault_pkg::stuck_value;
      end
      rdata_out <= word;
    end
  end

endmodule
