// Resets the design from X, keeps its inputs idle and checks that no control output is unknown.
`timescale 1ns/1ps
module xcheck_tb;

  localparam real CLK_PERIOD   = 1.176;
  localparam real HCLK_PERIOD  = 2.0;
  localparam real TCK_PERIOD   = 20.0;
  localparam int  RESET_CYCLES = 64;       // clk cycles with every reset asserted
  localparam int  SETTLE       = 32;       // reset cycles before the first check
  localparam int  IDLE_CYCLES  = 400;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  bit   checking = 1'b0;

  always #(CLK_PERIOD / 2) clk = ~clk;

  // DESIGN
`ifdef XCHECK_TOP
  logic hclk = 1'b0;
  logic tck = 1'b0;
  logic hresetn = 1'b0;
  logic trst_n = 1'b0;

  logic        arr_ready;
  logic        frm_valid;
  logic        req_ready;
  logic        due_valid;
  logic        hreadyout;
  logic        hresp;
  logic        tdo;
  logic [15:0] scan_out;

  always #(HCLK_PERIOD / 2) hclk = ~hclk;
  always #(TCK_PERIOD / 2) tck = ~tck;

  beccles_ack dut (
    .clk(clk), .rst_n(rst_n),
    .arr_valid(1'b0), .arr_ready(arr_ready), .arr_conn(11'd0), .arr_pn(62'd0), .arr_time(24'd0),
    .arr_eliciting(1'b0), .now_us(24'd0),
    .frm_valid(frm_valid), .frm_ready(1'b1), .frm_data(), .frm_conn(), .frm_last(), .frm_bytes(),
    .req_valid(1'b0), .req_ready(req_ready), .req_conn(11'd0),
    .due_valid(due_valid), .due_ready(1'b1), .due_conn(),
    .hclk(hclk), .hresetn(hresetn), .hsel(1'b0), .haddr(12'd0), .htrans(2'd0), .hwrite(1'b0),
    .hsize(3'd2), .hwdata(32'd0), .hready(1'b1), .hrdata(), .hreadyout(hreadyout), .hresp(hresp),
    .tck(tck), .tms(1'b1), .tdi(1'b0), .trst_n(trst_n), .tdo(tdo),
    .scan_en(1'b0), .scan_in(16'd0), .scan_out(scan_out));

  localparam int WATCHED = 8;
  localparam string NAMES [WATCHED] = '{"arr_ready", "req_ready", "frm_valid", "due_valid",
                                        "hreadyout", "hresp", "tdo", "scan_out"};
  logic [15:0] watched [WATCHED];
  assign watched = '{{15'd0, arr_ready}, {15'd0, req_ready}, {15'd0, frm_valid}, {15'd0, due_valid},
                     {15'd0, hreadyout}, {15'd0, hresp}, {15'd0, tdo}, scan_out};

  task automatic release_resets();
    rst_n = 1'b1;
    #(HCLK_PERIOD * 0.3) hresetn = 1'b1;
    #(TCK_PERIOD * 0.3) trst_n = 1'b1;
  endtask
`else
  logic        op_ready;
  logic        rd_valid;
  logic        ev_valid;
  logic        cnt_single;
  logic        cnt_double;
  logic        cnt_drop;
  logic        mbist_done;
  logic        mbist_fail;
  logic        mbist_sel_fail;

  ack_slice dut (
    .clk(clk), .rst_n(rst_n), .test_mode(1'b0),
    .scan_en(1'b0), .scan_in(6'd0), .scan_out(),
    .cfg_default_mad(12'd25), .op_ready(op_ready),
    .op_valid(1'b0), .op_kind(2'd0), .op_fold(1'b0), .op_row(9'd0), .op_pn(62'd0), .op_time(24'd0),
    .op_eliciting(1'b0), .op_mad(12'd0),
    .rd_valid(rd_valid), .rd_data(), .ev_valid(ev_valid), .ev_kind(), .ev_row(), .ev_time(), .ev_mad(),
    .cnt_single(cnt_single), .cnt_double(cnt_double), .cnt_drop(cnt_drop),
    .mbist_run(1'b0), .mbist_done(mbist_done), .mbist_fail(mbist_fail), .mbist_sel(4'd0),
    .mbist_sel_fail(mbist_sel_fail), .mbist_sel_addr());

  localparam int WATCHED = 9;
  localparam string NAMES [WATCHED] = '{"op_ready", "rd_valid", "ev_valid", "cnt_single", "cnt_double",
                                        "cnt_drop", "mbist_done", "mbist_fail", "mbist_sel_fail"};
  logic [0:0] watched [WATCHED];
  assign watched = '{op_ready, rd_valid, ev_valid, cnt_single, cnt_double, cnt_drop, mbist_done,
                     mbist_fail, mbist_sel_fail};

  task automatic release_resets();
    rst_n = 1'b1;
  endtask
`endif

  // CHECK
  // Outputs are sampled at every falling clk edge, which also sees the hclk and tck outputs settled.
  int  unknown_samples [WATCHED];
  real first_unknown [WATCHED];
  int  samples;

  always @(negedge clk) begin
    if (checking) begin
      samples++;
      for (int index = 0; index < WATCHED; index++) begin
        if ($isunknown(watched[index])) begin
          if (unknown_samples[index] == 0) begin
            first_unknown[index] = $realtime;
          end
          unknown_samples[index]++;
        end
      end
    end
  end

  // SEQUENCE
  initial begin
    int failed;

    repeat (SETTLE) @(posedge clk);
    checking = 1'b1;
    repeat (RESET_CYCLES - SETTLE) @(posedge clk);
    #(CLK_PERIOD * 0.3);
    release_resets();
    $display("XCHECK resets released at %0.3f ns", $realtime);
    repeat (IDLE_CYCLES) @(posedge clk);
    checking = 1'b0;

    failed = 0;
    for (int index = 0; index < WATCHED; index++) begin
      if (unknown_samples[index] != 0) begin
        $display("XCHECK UNKNOWN %s in %0d of %0d samples, first at %0.3f ns",
                 NAMES[index], unknown_samples[index], samples, first_unknown[index]);
        failed++;
      end
    end
    $display("XCHECK %0d outputs, %0d samples from %0d cycles into reset to %0d cycles after it",
             WATCHED, samples, SETTLE, IDLE_CYCLES);
    if (failed != 0) begin
      $error("XCHECK FAIL %0d outputs unknown", failed);
    end else begin
      $display("XCHECK PASS");
    end
    $finish;
  end

  initial begin
    #(CLK_PERIOD * (RESET_CYCLES + IDLE_CYCLES + 100));
    $fatal(1, "XCHECK FAIL watchdog");
  end

endmodule
