// SEC-DED encoder for the (256,247) extended Hamming code of a slice row.
module secded_enc (
  input  logic [246:0] data,
  output logic [255:0] code
);

  logic [255:0] spread;                // data at its positions, zero elsewhere
  logic [7:0]   check;

  // Codeword bit 0 is the overall parity and bit p (1..255) is Hamming position p.
  // Check bits sit at positions 1, 2, 4 .. 128, and data fills the others in
  // ascending order (data[0] at 3, data[1] at 5, data[2] at 6 .. data[246] at 255).
  assign spread[0] = 1'b0;

  for (genvar p = 1; p < 256; p++) begin : g_pos
    if ((p & (p - 1)) != 0) begin : g_data
      localparam int INDEX = p - 1 - (p > 1) - (p > 2) - (p > 4) - (p > 8)
                               - (p > 16) - (p > 32) - (p > 64) - (p > 128);
      assign spread[p] = data[INDEX];
    end else begin : g_check
      assign spread[p] = 1'b0;
    end
  end

  // CHECK BITS
  for (genvar j = 0; j < 8; j++) begin : g_parity
    logic [255:0] covered;

    for (genvar p = 0; p < 256; p++) begin : g_term
      localparam logic [7:0] POSITION = p;
      assign covered[p] = spread[p] & POSITION[j];
    end

    assign check[j] = ^covered;
  end

  // CODEWORD
  always_comb begin
    code = spread;
    for (int j = 0; j < 8; j++) begin
      code[1 << j] = check[j];
    end
    code[0] = (^spread) ^ (^check);
  end

endmodule
