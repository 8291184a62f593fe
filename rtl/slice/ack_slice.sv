// One slice of the ACK-range engine: 512 connection rows and their six-stage op pipeline.
module ack_slice #(
  parameter int RANGES = 5
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         scan_en,
  input  logic [5:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [5:0]   scan_out,
  input  logic [11:0]  cfg_default_mad,
  output logic         op_ready,
  input  logic         op_valid,
  input  logic [1:0]   op_kind,
  input  logic         op_fold,
  input  logic [8:0]   op_row,
  input  logic [61:0]  op_pn,
  input  logic [23:0]  op_time,
  input  logic         op_eliciting,
  input  logic [11:0]  op_mad,
  output logic         rd_valid,
  output logic [255:0] rd_data,
  output logic         ev_valid,
  output logic [1:0]   ev_kind,
  output logic [8:0]   ev_row,
  output logic [23:0]  ev_time,
  output logic [11:0]  ev_mad,
  output logic         cnt_single,
  output logic         cnt_double,
  output logic         cnt_drop,
  input  logic         mbist_run,
  output logic         mbist_done,
  output logic         mbist_fail,
  input  logic [3:0]   mbist_sel,
  output logic         mbist_sel_fail,
  output logic [6:0]   mbist_sel_addr
);

  // RESET
  logic rst_n_sync;
  logic rst;

  reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (rst_n_sync)
  );

  assign rst = ~rst_n_sync;

  // SCAN
  // Chains are stitched after placement.
  assign scan_out = '0;

  // DEFAULT MAX_ACK_DELAY
  // The setting is static, and registering it here keeps the input port off
  // the paths into the encoder and the S3 copy select.
  logic [11:0] default_mad;

  always_ff @(posedge clk) begin
    default_mad <= cfg_default_mad;
  end

  // ROW CLEARING
  logic       clear_we;
  logic [6:0] clear_addr;

  slice_clear u_clear (
    .clk        (clk),
    .rst        (rst),
    .mbist_run  (mbist_run),
    .clear_we   (clear_we),
    .clear_addr (clear_addr),
    .op_ready   (op_ready)
  );

  // S0: OP REGISTER
  logic        s0_valid;
  logic [1:0]  s0_kind;
  logic        s0_fold;
  logic        s0_eliciting;
  logic [8:0]  s0_row;
  logic [61:0] s0_pn;
  logic [23:0] s0_time;
  logic [11:0] s0_mad;

  always_ff @(posedge clk) begin
    if (rst) begin
      s0_valid <= 1'b0;
    end else begin
      s0_valid <= op_valid & op_ready;
    end
  end

  always_ff @(posedge clk) begin
    s0_kind <= op_kind;
    s0_fold <= op_fold;
    s0_eliciting <= op_eliciting;
    s0_row <= op_row;
    s0_pn <= op_pn;
    s0_time <= op_time;
    s0_mad <= op_mad;
  end

  // S1: READ ADDRESS, HAZARD COMPARE
  logic        s1_valid;
  logic [1:0]  s1_kind;
  logic        s1_fold;
  logic        s1_eliciting;
  logic [8:0]  s1_row;
  logic [61:0] s1_pn;
  logic [23:0] s1_time;
  logic [11:0] s1_mad;
  logic [4:1]  s1_hit;
  logic        s2_valid;
  logic [8:0]  s2_row;
  logic        s3_valid;
  logic [8:0]  s3_row;
  logic        s4_valid;
  logic [8:0]  s4_row;
  logic [4:1]  s0_hit;
  logic        s1_clk;

  cg_wrap u_cg_s1 (
    .clk       (clk),
    .en        (s0_valid),
    .test_en   (scan_en),
    .gclk      (s1_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= s0_valid;
    end
  end

  always_ff @(posedge s1_clk) begin
    s1_kind <= s0_kind;
    s1_fold <= s0_fold;
    s1_eliciting <= s0_eliciting;
    s1_row <= s0_row;
    s1_pn <= s0_pn;
    s1_time <= s0_time;
    s1_mad <= s0_mad;
    s1_hit <= s0_hit;
  end

  // S2: BANK SELECT, SYNDROME
  logic [1:0]   s2_kind;
  logic         s2_fold;
  logic         s2_eliciting;
  logic [61:0]  s2_pn;
  logic [23:0]  s2_time;
  logic [11:0]  s2_mad;
  logic [4:1]   s2_hit;
  logic [255:0] s2_code;
  logic [8:0]   s2_syndrome;
  logic [255:0] read_code;
  logic [8:0]   read_syndrome;
  logic         s2_clk;

  secded_syn u_syn (
    .code     (read_code),
    .syndrome (read_syndrome)
  );

  cg_wrap u_cg_s2 (
    .clk       (clk),
    .en        (s1_valid),
    .test_en   (scan_en),
    .gclk      (s2_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge s2_clk) begin
    s2_kind <= s1_kind;
    s2_fold <= s1_fold;
    s2_eliciting <= s1_eliciting;
    s2_row <= s1_row;
    s2_pn <= s1_pn;
    s2_time <= s1_time;
    s2_mad <= s1_mad;
    s2_hit <= s1_hit;
    s2_code <= read_code;
    s2_syndrome <= read_syndrome;
  end

  // S3: CORRECT, NEWEST COPY, DIFFERENCES
  logic [246:0] array_row;
  logic         single_err;
  logic         double_err;
  logic [246:0] s4_data;
  logic [246:0] hold_near;
  logic [246:0] hold_far;
  logic [61:0]  s3_pn;

  secded_cor u_cor (
    .code       (s2_code),
    .syndrome   (s2_syndrome),
    .data       (array_row),
    .single_err (single_err),
    .double_err (double_err)
  );

  logic [246:0] copy_row;
  logic         count_single;
  logic         count_double;
  logic         copy_newer;
  logic         copy_equal;
  logic         copy_far;
  logic         copy_big;
  logic         copy_one;
  logic [15:0]  copy_delta;
  logic [15:0]  copy_offset;
  logic [15:0]  copy_offset_dec;
  logic [15:0]  copy_offset_inc;
  logic         ahead_newer;
  logic         ahead_equal;
  logic         ahead_far;
  logic         ahead_big;
  logic         ahead_one;
  logic [15:0]  ahead_delta;
  logic [15:0]  ahead_offset;
  logic [15:0]  ahead_offset_dec;
  logic [15:0]  ahead_offset_inc;

  slice_diff u_diff (
    .op_pn            (s2_pn),
    .ahead_pn         (s3_pn),
    .hit              (s2_hit),
    .cfg_default_mad  (default_mad),
    .write_row        (s4_data),
    .hold_near        (hold_near),
    .hold_far         (hold_far),
    .array_row        (array_row),
    .single_err       (single_err),
    .double_err       (double_err),
    .copy_row         (copy_row),
    .count_single     (count_single),
    .count_double     (count_double),
    .copy_newer       (copy_newer),
    .copy_equal       (copy_equal),
    .copy_far         (copy_far),
    .copy_big         (copy_big),
    .copy_one         (copy_one),
    .copy_delta       (copy_delta),
    .copy_offset      (copy_offset),
    .copy_offset_dec  (copy_offset_dec),
    .copy_offset_inc  (copy_offset_inc),
    .ahead_newer      (ahead_newer),
    .ahead_equal      (ahead_equal),
    .ahead_far        (ahead_far),
    .ahead_big        (ahead_big),
    .ahead_one        (ahead_one),
    .ahead_delta      (ahead_delta),
    .ahead_offset     (ahead_offset),
    .ahead_offset_dec (ahead_offset_dec),
    .ahead_offset_inc (ahead_offset_inc)
  );

  logic [1:0]   s3_kind;
  logic         s3_fold;
  logic         s3_eliciting;
  logic [23:0]  s3_time;
  logic [11:0]  s3_mad;
  logic         s3_hit;
  logic [246:0] s3_copy;
  logic         s3_single;
  logic         s3_double;
  logic         s3_copy_newer;
  logic         s3_copy_equal;
  logic         s3_copy_far;
  logic         s3_copy_big;
  logic         s3_copy_one;
  logic [15:0]  s3_copy_delta;
  logic [15:0]  s3_copy_offset;
  logic [15:0]  s3_copy_offset_dec;
  logic [15:0]  s3_copy_offset_inc;
  logic         s3_ahead_newer;
  logic         s3_ahead_equal;
  logic         s3_ahead_far;
  logic         s3_ahead_big;
  logic         s3_ahead_one;
  logic [15:0]  s3_ahead_delta;
  logic [15:0]  s3_ahead_offset;
  logic [15:0]  s3_ahead_offset_dec;
  logic [15:0]  s3_ahead_offset_inc;
  logic         s3_clk;

  cg_wrap u_cg_s3 (
    .clk       (clk),
    .en        (s2_valid),
    .test_en   (scan_en),
    .gclk      (s3_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
    end
  end

  always_ff @(posedge s3_clk) begin
    s3_kind <= s2_kind;
    s3_fold <= s2_fold;
    s3_eliciting <= s2_eliciting;
    s3_row <= s2_row;
    s3_pn <= s2_pn;
    s3_time <= s2_time;
    s3_mad <= s2_mad;
    s3_hit <= s2_hit[1];
    s3_copy <= copy_row;
    s3_single <= count_single;
    s3_double <= count_double;
    s3_copy_newer <= copy_newer;
    s3_copy_equal <= copy_equal;
    s3_copy_far <= copy_far;
    s3_copy_big <= copy_big;
    s3_copy_one <= copy_one;
    s3_copy_delta <= copy_delta;
    s3_copy_offset <= copy_offset;
    s3_copy_offset_dec <= copy_offset_dec;
    s3_copy_offset_inc <= copy_offset_inc;
    s3_ahead_newer <= ahead_newer;
    s3_ahead_equal <= ahead_equal;
    s3_ahead_far <= ahead_far;
    s3_ahead_big <= ahead_big;
    s3_ahead_one <= ahead_one;
    s3_ahead_delta <= ahead_delta;
    s3_ahead_offset <= ahead_offset;
    s3_ahead_offset_dec <= ahead_offset_dec;
    s3_ahead_offset_inc <= ahead_offset_inc;
  end

  // S4: MERGE LOOP
  logic [246:0] new_row;
  logic         took_pn;
  logic         snapshot;
  logic         event_valid;
  logic [1:0]   event_kind;
  logic [23:0]  event_time;
  logic [11:0]  event_mad;
  logic         drop;
  logic         s4_took_pn;

  slice_merge #(
    .RANGES (RANGES)
  ) u_merge (
    .op_kind          (s3_kind),
    .op_fold          (s3_fold),
    .op_eliciting     (s3_eliciting),
    .op_pn            (s3_pn),
    .op_time          (s3_time),
    .op_mad           (s3_mad),
    .copy_row         (s3_copy),
    .ahead_hit        (s3_hit),
    .ahead_row        (s4_data),
    .ahead_took_pn    (s4_took_pn),
    .copy_newer       (s3_copy_newer),
    .copy_equal       (s3_copy_equal),
    .copy_far         (s3_copy_far),
    .copy_big         (s3_copy_big),
    .copy_one         (s3_copy_one),
    .copy_delta       (s3_copy_delta),
    .copy_offset      (s3_copy_offset),
    .copy_offset_dec  (s3_copy_offset_dec),
    .copy_offset_inc  (s3_copy_offset_inc),
    .ahead_newer      (s3_ahead_newer),
    .ahead_equal      (s3_ahead_equal),
    .ahead_far        (s3_ahead_far),
    .ahead_big        (s3_ahead_big),
    .ahead_one        (s3_ahead_one),
    .ahead_delta      (s3_ahead_delta),
    .ahead_offset     (s3_ahead_offset),
    .ahead_offset_dec (s3_ahead_offset_dec),
    .ahead_offset_inc (s3_ahead_offset_inc),
    .new_row          (new_row),
    .took_pn          (took_pn),
    .snapshot         (snapshot),
    .event_valid      (event_valid),
    .event_kind       (event_kind),
    .event_time       (event_time),
    .event_mad        (event_mad),
    .drop             (drop)
  );

  logic s4_clk;

  cg_wrap u_cg_s4 (
    .clk       (clk),
    .en        (s3_valid),
    .test_en   (scan_en),
    .gclk      (s4_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      s4_valid <= 1'b0;
    end else begin
      s4_valid <= s3_valid;
    end
  end

  always_ff @(posedge s4_clk) begin
    s4_row <= s3_row;
    s4_data <= new_row;
    s4_took_pn <= took_pn;
  end

  // HOLD REGISTERS
  // A read and a write of one row at the same edge return the old word. The
  // rows written at the last two edges are kept here for S3.
  logic near_valid;
  logic near_clk;
  logic far_clk;

  cg_wrap u_cg_near (
    .clk       (clk),
    .en        (s4_valid),
    .test_en   (scan_en),
    .gclk      (near_clk)
  );

  cg_wrap u_cg_far (
    .clk       (clk),
    .en        (near_valid),
    .test_en   (scan_en),
    .gclk      (far_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      near_valid <= 1'b0;
    end else begin
      near_valid <= s4_valid;
    end
  end

  always_ff @(posedge near_clk) begin
    hold_near <= s4_data;
  end

  always_ff @(posedge far_clk) begin
    hold_far <= hold_near;
  end

  // S5: ENCODE AND WRITE
  logic [246:0] write_data;
  logic [255:0] write_code;
  logic [8:0]   write_row;

  assign write_data = clear_we ? {default_mad, 235'd0} : s4_data;
  assign write_row = clear_we ? {clear_addr, 2'b00} : s4_row;

  secded_enc u_enc (
    .data (write_data),
    .code (write_code)
  );

  // ROW ARRAY
  // MBIST results leave from the row store's own registers.
  slice_mem u_mem (
    .clk            (clk),
    .rst            (rst),
    .test_mode      (test_mode),
    .rd_en          (s0_valid),
    .rd_row         (s0_row),
    .rd_code        (read_code),
    .wr_en          (s4_valid | clear_we),
    .wr_all         (clear_we),
    .wr_row         (write_row),
    .wr_code        (write_code),
    .mbist_run      (mbist_run),
    .mbist_done     (mbist_done),
    .mbist_fail     (mbist_fail),
    .mbist_sel      (mbist_sel),
    .mbist_sel_fail (mbist_sel_fail),
    .mbist_sel_addr (mbist_sel_addr)
  );

  // CONTROL AND OUTPUT REGISTERS
  slice_ctrl u_ctrl (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .op_row         (s0_row),
    .ahead_valid    ({s4_valid, s3_valid, s2_valid, s1_valid}),
    .ahead_row      ({s4_row, s3_row, s2_row, s1_row}),
    .hit            (s0_hit),
    .result_valid   (s3_valid),
    .result_row     (s3_row),
    .result_data    (new_row[232:0]),
    .snapshot       (snapshot),
    .event_valid    (event_valid),
    .event_kind     (event_kind),
    .event_time     (event_time),
    .event_mad      (event_mad),
    .count_single   (s3_single),
    .count_double   (s3_double),
    .count_drop     (drop),
    .rd_valid       (rd_valid),
    .rd_data        (rd_data),
    .ev_valid       (ev_valid),
    .ev_kind        (ev_kind),
    .ev_row         (ev_row),
    .ev_time        (ev_time),
    .ev_mad         (ev_mad),
    .cnt_single     (cnt_single),
    .cnt_double     (cnt_double),
    .cnt_drop       (cnt_drop)
  );

endmodule
