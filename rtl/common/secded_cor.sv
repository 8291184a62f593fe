// Correction and error flags of a (256,247) extended Hamming codeword.
module secded_cor (
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [255:0] code,               // check bits are not read
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [8:0]   syndrome,
  output logic [246:0] data,
  output logic         single_err,
  output logic         double_err
);

  // An odd overall parity marks a single error at position syndrome[7:0]
  // (position 0 is the parity bit itself). An even parity with a nonzero
  // position marks two errors, which are flagged and left uncorrected.
  assign single_err = syndrome[8];
  assign double_err = !syndrome[8] && (syndrome[7:0] != 8'd0);

  for (genvar p = 1; p < 256; p++) begin : g_pos
    if ((p & (p - 1)) != 0) begin : g_data
      localparam int INDEX = p - 1 - (p > 1) - (p > 2) - (p > 4) - (p > 8)
                               - (p > 16) - (p > 32) - (p > 64) - (p > 128);
      localparam logic [7:0] POSITION = p;
      assign data[INDEX] = code[p] ^ (single_err && (syndrome[7:0] == POSITION));
    end
  end

endmodule
