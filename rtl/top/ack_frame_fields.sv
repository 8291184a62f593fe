// ACK frame field values, varint lengths and byte offsets from one row snapshot.
module ack_frame_fields (
  input  logic [232:0]     snapshot,
  input  logic [23:0]      now_us,
  input  logic [4:0]       exponent,

  output logic             empty,
  output logic [61:0]      largest,
  output logic [1:0]       largest_code,     // varint length 1 << code bytes
  output logic [23:0]      delay,
  output logic [1:0]       delay_code,
  output logic [3:0]       delay_end,        // offset of the ACK Range Count byte
  output logic [2:0]       range_count,
  output logic [8:0][15:0] field_value,      // First ACK Range, then Gap and Length of ranges 1 to 4
  output logic [8:0][1:0]  field_code,
  output logic [5:0]       first_end,        // offset of the byte after First ACK Range
  output logic [8:1][5:0]  field_tail        // bytes from first_end to the end of field k
);

  logic [2:0]       count;
  logic [4:0][15:0] low;
  logic [4:1][15:0] high;
  logic [23:0]      elapsed;
  logic [23:0]      two_byte_mask;
  logic [23:0]      four_byte_mask;
  logic [8:0][15:0] difference;
  logic [8:0]       present;
  logic [8:0][3:0]  field_size;
  logic [3:0]       largest_size;
  logic [3:0]       delay_size;
  logic [4:1][3:0]  pair_size;
  logic [4:0][5:0]  pairs_before;

  function automatic logic [1:0] length_code(logic [61:6] value);
    if (value[61:30] != '0) begin
      return 2'd3;
    end
    if (value[29:14] != '0) begin
      return 2'd2;
    end
    if (value[13:6] != '0) begin
      return 2'd1;
    end
    return 2'd0;
  endfunction

  // ROW FIELDS
  assign count  = snapshot[64:62];
  assign empty  = count == 3'd0;
  assign low[0] = snapshot[80:65];

  for (genvar i = 1; i <= 4; i++) begin : g_range
    assign high[i] = snapshot[81 + 32 * (i - 1) +: 16];
    assign low[i]  = snapshot[97 + 32 * (i - 1) +: 16];
  end

  // LARGEST ACKNOWLEDGED
  assign largest      = empty ? '0 : snapshot[61:0];
  assign largest_code = length_code(largest[61:6]);

  // ACK DELAY
  // The length comes from masks on the unshifted difference, which keeps the
  // shifter off the path into the offset adders.
  assign elapsed        = now_us - snapshot[232:209];
  assign delay          = empty ? '0 : elapsed >> exponent;
  assign two_byte_mask  = 24'hff_ffff << (6 + exponent);
  assign four_byte_mask = 24'hff_ffff << (14 + exponent);

  always_comb begin
    if (empty) begin
      delay_code = 2'd0;
    end else if ((elapsed & four_byte_mask) != '0) begin
      delay_code = 2'd2;
    end else if ((elapsed & two_byte_mask) != '0) begin
      delay_code = 2'd1;
    end else begin
      delay_code = 2'd0;
    end
  end

  assign range_count = empty ? 3'd0 : count - 3'd1;

  // RANGE FIELDS
  assign difference[0] = low[0];
  assign present[0]    = !empty;

  for (genvar i = 1; i <= 4; i++) begin : g_pair
    assign difference[2 * i - 1] = high[i] - low[i - 1] - 16'd2;
    assign difference[2 * i]     = low[i] - high[i];
    assign present[2 * i - 1]    = count > 3'(i);
    assign present[2 * i]        = count > 3'(i);
  end

  for (genvar k = 0; k < 9; k++) begin : g_field
    assign field_value[k] = present[k] ? difference[k] : '0;
    assign field_code[k]  = length_code({46'd0, field_value[k][15:6]});
    assign field_size[k]  = present[k] ? 4'd1 << field_code[k] : 4'd0;
  end

  // BYTE OFFSETS
  // Offsets of the range fields are kept relative to the end of First ACK
  // Range and added to it in E2. The header end waits for the ACK Delay
  // length, which is the latest of the lengths.
  assign largest_size = 4'd1 << largest_code;
  assign delay_size   = 4'd1 << delay_code;
  assign delay_end    = 4'd1 + largest_size + delay_size;
  assign first_end    = 6'd1 + 6'(delay_end) + 6'(field_size[0]);

  for (genvar i = 1; i <= 4; i++) begin : g_pair_size
    assign pair_size[i] = field_size[2 * i - 1] + field_size[2 * i];
  end

  assign pairs_before[0] = 6'd0;
  assign pairs_before[1] = 6'(pair_size[1]);
  assign pairs_before[2] = 6'(pair_size[1]) + 6'(pair_size[2]);
  assign pairs_before[3] = pairs_before[2] + 6'(pair_size[3]);
  assign pairs_before[4] = pairs_before[2] + (6'(pair_size[3]) + 6'(pair_size[4]));

  for (genvar i = 1; i <= 4; i++) begin : g_tail
    assign field_tail[2 * i - 1] = pairs_before[i - 1] + 6'(field_size[2 * i - 1]);
    assign field_tail[2 * i]     = pairs_before[i];
  end

endmodule
