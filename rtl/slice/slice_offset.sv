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

  // HALVES
  // The upper 47 bits of the difference are all zeros or all ones only when
  // the high halves are equal or one apart. Equality compares against pn
  // plus and minus one replace the wide subtractor, because the reference
  // (a corrected L) is the late input and pn is early.
  logic [15:0] low_difference;
  logic        borrow;
  logic        low_equal;
  logic        high_equal;
  logic        high_newer;
  logic        high_one_above;     // pn high half is the reference's plus one
  logic        high_one_below;

  assign low_difference = pn[15:0] - reference[15:0];
  assign borrow = (pn[15:0] < reference[15:0]);
  assign low_equal = (pn[15:0] == reference[15:0]);
  assign high_equal = (pn[61:16] == reference[61:16]);
  assign high_newer = (pn[61:16] > reference[61:16]);
  assign high_one_above = (pn[61:16] != 46'd0) & ((pn[61:16] - 46'd1) == reference[61:16]);
  assign high_one_below = ~(&pn[61:16]) & ((pn[61:16] + 46'd1) == reference[61:16]);

  // FLAGS
  logic upper_zero;
  logic upper_ones;
  logic below;

  assign upper_zero = borrow ? high_one_above : high_equal;
  assign upper_ones = borrow ? high_equal : high_one_below;
  assign equal = high_equal & low_equal;
  assign newer = high_newer | (high_equal & ~borrow & ~low_equal);
  assign below = ~high_newer & ~(high_equal & ~borrow);
  assign big = newer & ~upper_zero;
  assign one = upper_zero & (low_difference == 16'd1);

  // Below by exactly 65536 still has all upper bits set.
  assign far = below & (~upper_ones | (low_difference == 16'd0));

  // OFFSETS
  assign delta = low_difference;
  assign offset = reference[15:0] - pn[15:0];
  assign offset_dec = ~low_difference;
  assign offset_inc = reference[15:0] - pn[15:0] + 16'd1;

endmodule
