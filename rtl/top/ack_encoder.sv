// ACK frame encoder: field values (E1), byte packing (E2) and the frame output register.
module ack_encoder (
  input  logic         clk,
  input  logic         core_rst,
  input  logic         eng_clear,

  // SETTINGS
  input  logic [23:0]  now_us,
  input  logic [4:0]   cfg_exponent,

  // STAGING
  input  logic         enc_valid,
  input  logic [243:0] enc_data,          // {conn, snapshot[232:0]}
  output logic         enc_ready,

  // FRAME PORT
  output logic         frm_valid,
  input  logic         frm_ready,
  output logic [255:0] frm_data,
  output logic [10:0]  frm_conn,
  output logic         frm_last,
  output logic [5:0]   frm_bytes
);

  logic rst;

  // E1
  logic             empty;
  logic [61:0]      largest;
  logic [1:0]       largest_code;
  logic [23:0]      delay;
  logic [1:0]       delay_code;
  logic [3:0]       delay_end;
  logic [2:0]       range_count;
  logic [8:0][15:0] field_value;
  logic [8:0][1:0]  field_code;
  logic [5:0]       first_end;
  logic [8:1][5:0]  field_tail;

  logic             e1_valid;
  logic [10:0]      e1_conn;
  logic             e1_empty;
  logic [61:0]      e1_largest;
  logic [1:0]       e1_largest_code;
  logic [23:0]      e1_delay;
  logic [1:0]       e1_delay_code;
  logic [3:0]       e1_delay_end;
  logic [2:0]       e1_range_count;
  logic [8:0][15:0] e1_field_value;
  logic [8:0][1:0]  e1_field_code;
  logic [5:0]       e1_first_end;
  logic [8:1][5:0]  e1_field_tail;

  // E2
  logic [49:0][7:0] frame;
  logic [5:0]       frame_bytes;

  logic             e2_valid;
  logic             e2_second;        // the second word goes out next
  logic [10:0]      e2_conn;
  logic [5:0]       e2_bytes;
  logic [49:0][7:0] e2_frame;

  logic             e1_load;
  logic             e1_move;
  logic             e2_two;
  logic             e2_send;
  logic             e2_finish;
  logic             e2_free;
  logic             out_free;
  logic [255:0]     first_word;
  logic [255:0]     second_word;

  assign rst = core_rst | eng_clear;

  // HANDSHAKES
  // enc_ready depends on flops only, so frm_ready never reaches the staging
  // port. With E1 and E2 both full the encoder takes nothing, which still
  // allows a two-word frame every two cycles.
  assign out_free  = !frm_valid | frm_ready;
  assign e2_two    = e2_bytes > 6'd32;
  assign e2_send   = e2_valid & out_free;
  assign e2_finish = e2_send & (e2_second | !e2_two);
  assign e2_free   = !e2_valid | e2_finish;
  assign e1_move   = e1_valid & e2_free;
  assign enc_ready = !e1_valid | !e2_valid;
  assign e1_load   = enc_valid & enc_ready;

  // E1 FIELDS
  ack_frame_fields u_fields (
    .snapshot     (enc_data[232:0]),
    .now_us       (now_us),
    .exponent     (cfg_exponent),
    .empty        (empty),
    .largest      (largest),
    .largest_code (largest_code),
    .delay        (delay),
    .delay_code   (delay_code),
    .delay_end    (delay_end),
    .range_count  (range_count),
    .field_value  (field_value),
    .field_code   (field_code),
    .first_end    (first_end),
    .field_tail   (field_tail)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      e1_valid <= 1'b0;
    end else begin
      e1_valid <= e1_load | (e1_valid & !e1_move);
    end
  end

  always_ff @(posedge clk) begin
    if (e1_load) begin
      e1_conn         <= enc_data[243:233];
      e1_empty        <= empty;
      e1_largest      <= largest;
      e1_largest_code <= largest_code;
      e1_delay        <= delay;
      e1_delay_code   <= delay_code;
      e1_delay_end    <= delay_end;
      e1_range_count  <= range_count;
      e1_field_value  <= field_value;
      e1_field_code   <= field_code;
      e1_first_end    <= first_end;
      e1_field_tail   <= field_tail;
    end
  end

  // E2 PACKING
  ack_frame_pack u_pack (
    .empty        (e1_empty),
    .largest      (e1_largest),
    .largest_code (e1_largest_code),
    .delay        (e1_delay),
    .delay_code   (e1_delay_code),
    .delay_end    (e1_delay_end),
    .range_count  (e1_range_count),
    .field_value  (e1_field_value),
    .field_code   (e1_field_code),
    .first_end    (e1_first_end),
    .field_tail   (e1_field_tail),
    .frame        (frame),
    .frame_bytes  (frame_bytes)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      e2_valid  <= 1'b0;
      e2_second <= 1'b0;
    end else begin
      e2_valid <= e1_move | (e2_valid & !e2_finish);
      if (e2_send) begin
        e2_second <= !e2_finish;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (e1_move) begin
      e2_conn  <= e1_conn;
      e2_bytes <= frame_bytes;
      e2_frame <= frame;
    end
  end

  // FRAME OUTPUT REGISTER
  // Byte j of a word goes out on frm_data[255-8j:248-8j].
  for (genvar j = 0; j < 32; j++) begin : g_word_byte
    assign first_word[255 - 8 * j -: 8] = e2_frame[j];
    if (j < 18) begin : g_used
      assign second_word[255 - 8 * j -: 8] = e2_frame[32 + j];
    end else begin : g_unused
      assign second_word[255 - 8 * j -: 8] = 8'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      frm_valid <= 1'b0;
      frm_last  <= 1'b0;
      frm_bytes <= 6'd0;
    end else begin
      frm_valid <= e2_send | (frm_valid & !frm_ready);
      if (e2_send) begin
        frm_last <= e2_second | !e2_two;
        if (e2_second) begin
          frm_bytes <= e2_bytes - 6'd32;
        end else if (e2_two) begin
          frm_bytes <= 6'd32;
        end else begin
          frm_bytes <= e2_bytes;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (e2_send) begin
      frm_conn <= e2_conn;
      frm_data <= e2_second ? second_word : first_word;
    end
  end

endmodule
