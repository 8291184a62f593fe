// Syndrome of a (256,247) extended Hamming codeword.
module secded_syn (
  input  logic [255:0] code,
  output logic [8:0]   syndrome            // [7:0] error position, [8] overall parity
);

  for (genvar j = 0; j < 8; j++) begin : g_parity
    logic [255:0] covered;

    for (genvar p = 0; p < 256; p++) begin : g_term
      localparam logic [7:0] POSITION = p;
      assign covered[p] = code[p] & POSITION[j];
    end

    assign syndrome[j] = ^covered;
  end

  assign syndrome[8] = ^code;

endmodule
