// Signed 63-bit difference of a packet number against a reference, cut to what the merge needs.
module slice_offset (
  input  logic [61:0] pn,
  input  logic [61:0] reference,
  output logic        newer,           // pn above the reference
  output logic        equal,
  output logic        far,             // pn more than 65535 below
  output logic        big,             // pn more than 65535 above
  output logic        one,             // pn exactly one above
  output logic [15:0] delta,           // pn - reference, when newer
  output logic [15:0] offset,          // reference - pn, when below
  output logic [15:0] offset_dec,
  output logic [15:0] offset_inc
);

  logic [62:0] difference;
  logic        upper_zero;
  logic        upper_ones;

  assign difference = {1'b0, pn} - {1'b0, reference};
  assign upper_zero = ~(|difference[62:16]);
  assign upper_ones = &difference[62:16];

  assign equal = (pn == reference);
  assign newer = ~difference[62] & ~equal;
  assign big = ~difference[62] & ~upper_zero;
  assign one = upper_zero & (difference[15:0] == 16'd1);

  // Below by exactly 65536 still has all upper bits set.
  assign far = difference[62] & (~upper_ones | (difference[15:0] == 16'd0));

  // OFFSETS
  // Low difference bits depend only on the low operand bits. These come from
  // short subtractors beside the wide one.
  assign delta = difference[15:0];
  assign offset = reference[15:0] - pn[15:0];
  assign offset_dec = ~difference[15:0];
  assign offset_inc = reference[15:0] - pn[15:0] + 16'd1;

endmodule
