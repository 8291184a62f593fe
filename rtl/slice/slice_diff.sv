// Newest copy of the row and the differences that the merge needs (S3).
module slice_diff (
  input  logic [61:0]  op_pn,
  input  logic [61:0]  ahead_pn,          // op directly ahead, now in S4
  input  logic [4:1]   hit,               // op k places ahead has the same row
  input  logic [11:0]  cfg_default_mad,

  // COPIES, NEWEST FIRST
  input  logic [246:0] write_row,         // being written at the coming edge
  input  logic [246:0] hold_near,         // written at the last edge
  input  logic [246:0] hold_far,          // written at the edge of this op's read
  input  logic [246:0] array_row,         // corrected array word
  input  logic         single_err,
  input  logic         double_err,

  output logic [246:0] copy_row,
  output logic         count_single,
  output logic         count_double,

  // DIFFERENCE AGAINST THE COPY
  output logic         copy_newer,
  output logic         copy_equal,
  output logic         copy_far,
  output logic         copy_big,
  output logic         copy_one,
  output logic [15:0]  copy_delta,
  output logic [15:0]  copy_offset,
  output logic [15:0]  copy_offset_dec,
  output logic [15:0]  copy_offset_inc,

  // DIFFERENCE AGAINST THE PACKET NUMBER AHEAD
  output logic         ahead_newer,
  output logic         ahead_equal,
  output logic         ahead_far,
  output logic         ahead_big,
  output logic         ahead_one,
  output logic [15:0]  ahead_delta,
  output logic [15:0]  ahead_offset,
  output logic [15:0]  ahead_offset_dec,
  output logic [15:0]  ahead_offset_inc
);

  // NEWEST COPY
  // A double error reads as an empty row with the default max_ack_delay.
  logic         from_array;
  logic [246:0] array_copy;

  assign from_array = ~(|hit);
  assign array_copy = double_err ? {cfg_default_mad, 235'd0} : array_row;

  always_comb begin
    if (hit[2]) begin
      copy_row = write_row;
    end else if (hit[3]) begin
      copy_row = hold_near;
    end else if (hit[4]) begin
      copy_row = hold_far;
    end else begin
      copy_row = array_copy;
    end
  end

  // ERROR COUNTS
  // An error counts only when its word is used. With a hit the row comes from
  // an op ahead, which has already counted any error in the same word.
  assign count_single = from_array & single_err & ~double_err;
  assign count_double = from_array & double_err;

  // DIFFERENCES
  slice_offset u_copy (
    .pn         (op_pn),
    .reference  (copy_row[61:0]),
    .newer      (copy_newer),
    .equal      (copy_equal),
    .far        (copy_far),
    .big        (copy_big),
    .one        (copy_one),
    .delta      (copy_delta),
    .offset     (copy_offset),
    .offset_dec (copy_offset_dec),
    .offset_inc (copy_offset_inc)
  );

  slice_offset u_ahead (
    .pn         (op_pn),
    .reference  (ahead_pn),
    .newer      (ahead_newer),
    .equal      (ahead_equal),
    .far        (ahead_far),
    .big        (ahead_big),
    .one        (ahead_one),
    .delta      (ahead_delta),
    .offset     (ahead_offset),
    .offset_dec (ahead_offset_dec),
    .offset_inc (ahead_offset_inc)
  );

endmodule
