// ACK frame byte packing: every field placed by its end offset into a 50-byte frame.
module ack_frame_pack (
  input  logic             empty,
  input  logic [61:0]      largest,
  input  logic [1:0]       largest_code,
  input  logic [23:0]      delay,
  input  logic [1:0]       delay_code,
  input  logic [3:0]       delay_end,
  input  logic [2:0]       range_count,
  input  logic [8:0][15:0] field_value,
  input  logic [8:0][1:0]  field_code,
  input  logic [5:0]       first_end,
  input  logic [8:1][5:0]  field_tail,
  output logic [49:0][7:0] frame,           // frame[j] is byte j
  output logic [5:0]       frame_bytes      // 0 for an empty row
);

  logic [15:0]      largest_two;
  logic [31:0]      largest_four;
  logic [63:0]      largest_eight;
  logic [31:0]      delay_word;
  logic [8:0][31:0] field_word;
  logic [8:0][5:0]  field_end;

  // FIELD END OFFSETS
  assign field_end[0] = first_end;

  for (genvar k = 1; k < 9; k++) begin : g_end
    assign field_end[k] = first_end + field_tail[k];
  end

  assign frame_bytes = empty ? 6'd0 : field_end[8];

  // VARINT WORDS
  assign largest_two   = {2'b01, largest[13:0]};
  assign largest_four  = {2'b10, largest[29:0]};
  assign largest_eight = {2'b11, largest};

  // A field is kept as a 32-bit big-endian varint whose last byte lands just
  // before its end offset. The bytes ahead of a short field are zero, so
  // every placement is a plain OR.
  assign delay_word = {delay_code == 2'd2, 7'd0, delay[23:15],
                       delay[14] | (delay_code == 2'd1), delay[13:0]};

  for (genvar k = 0; k < 9; k++) begin : g_word
    assign field_word[k] = {field_code[k] == 2'd2, 15'd0, field_value[k][15],
                            field_value[k][14] | (field_code[k] == 2'd1), field_value[k][13:0]};
  end

  always_comb begin
    frame    = '0;
    frame[0] = empty ? 8'h00 : 8'h02;

    // LARGEST ACKNOWLEDGED
    case (largest_code)
      2'd0: begin
        frame[1] = {2'b00, largest[5:0]};
      end
      2'd1: begin
        for (int b = 0; b < 2; b++) begin
          frame[1 + b] = largest_two[15 - 8 * b -: 8];
        end
      end
      2'd2: begin
        for (int b = 0; b < 4; b++) begin
          frame[1 + b] = largest_four[31 - 8 * b -: 8];
        end
      end
      default: begin
        for (int b = 0; b < 8; b++) begin
          frame[1 + b] = largest_eight[63 - 8 * b -: 8];
        end
      end
    endcase

    // ACK DELAY AND RANGE COUNT
    // The delay starts at byte 2 at the earliest, so nothing of it is placed
    // on the type byte.
    for (int e = 3; e <= 13; e++) begin
      for (int b = 0; b < 4; b++) begin
        if (e - 4 + b >= 2) begin
          frame[e - 4 + b] |= delay_word[31 - 8 * b -: 8] & {8{delay_end == 4'(e)}};
        end
      end
      frame[e] |= {5'd0, range_count} & {8{delay_end == 4'(e)}};
    end

    // RANGE FIELDS
    // Field k starts at byte 4 + k at the earliest and ends at most four
    // bytes further for every field before it.
    for (int k = 0; k < 9; k++) begin
      for (int e = 5 + k; e <= 18 + 4 * k; e++) begin
        for (int b = 0; b < 4; b++) begin
          if (e - 4 + b >= 4 + k) begin
            frame[e - 4 + b] |= field_word[k][31 - 8 * b -: 8] & {8{field_end[k] == 6'(e)}};
          end
        end
      end
    end
  end

endmodule
