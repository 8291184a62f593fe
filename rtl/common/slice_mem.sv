// Row store of one slice: four banks of four 128x64 register files, with the MBIST collar.
module slice_mem (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_mode,
  input  logic         rd_en,
  input  logic [8:0]   rd_row,
  output logic [255:0] rd_code,
  input  logic         wr_en,
  input  logic         wr_all,
  input  logic [8:0]   wr_row,
  input  logic [255:0] wr_code,
  input  logic         mbist_run,
  output logic         mbist_done,
  output logic         mbist_fail,
  input  logic [3:0]   mbist_sel,
  output logic         mbist_sel_fail,
  output logic [6:0]   mbist_sel_addr
);

  // Row r lives in bank r[1:0] at macro address r[8:2]. Macro (b, c) is index
  // b*4 + c and holds codeword bits [64c+63:64c].

  logic       mb_active;
  logic [6:0] mb_addr;
  logic       mb_read;
  logic       mb_write;
  logic       mb_wbit;
  logic       mb_clear;
  logic       mb_check;
  logic       mb_expect;
  logic [6:0] mb_check_addr;
  logic       mb_done;

  logic [3:0]  ren_pre;      // before the scan gate
  logic [3:0]  wen_pre;
  logic [3:0]  ren;
  logic [3:0]  wen;
  logic [6:0]  raddr;
  logic [6:0]  waddr;
  logic [63:0] wdata [4];
  logic [63:0] rdata [16];
  logic [1:0]  rd_bank;
  (* keep *) logic observe_read;
  (* keep *) logic observe_write;
  logic [15:0] fail;
  logic [6:0]  fail_addr [16];

  // PORT SELECT
  // Scan holds the macros idle on both paths, since shifted data can start a march.
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      if (mb_active) begin
        ren_pre[b] = mb_read;
        wen_pre[b] = mb_write;
      end else begin
        ren_pre[b] = rd_en && (rd_row[1:0] == b[1:0]);
        wen_pre[b] = wr_en && (wr_all || wr_row[1:0] == b[1:0]);
      end
      ren[b] = ren_pre[b] && !test_mode;
      wen[b] = wen_pre[b] && !test_mode;
    end
    for (int c = 0; c < 4; c++) begin
      wdata[c] = mb_active ? {64{mb_wbit}} : wr_code[64*c +: 64];
    end
  end

  assign raddr = mb_active ? mb_addr : rd_row[8:2];
  assign waddr = mb_active ? mb_addr : wr_row[8:2];

  // MACROS
  fakeregfile_128x64 u_rf_b0_c0 (
    .rclk      (clk),
    .wclk      (clk),
    .ren_in    (ren[0]),
    .raddr_in  (raddr),
    .rdata_out (rdata[0]),
    .wen_in    (wen[0]),
    .waddr_in  (waddr),
    .wdata_in  (wdata[0]),
    .wmask_in  ({64{1'b1}})
  );

  fakeregfile_128x64 u_rf_b0_c1 (
    .rclk      (clk),
    .wclk      (clk),
    .ren_in    (ren[0]),
    .raddr_in  (raddr),
    .rdata_out (rdata[1]),
    .wen_in    (wen[0]),
    .waddr_in  (waddr),
    .wdata_in  (wdata[1]),
    .wmask_in  ({64{1'b1}})
  );

  fakeregfile_128x64 u_rf_b0_c2 (
    .rclk      (clk),
    .wclk      (clk),
    .ren_in    (ren[0]),
    .raddr_in  (raddr),
    .rdata_out (rdata[2]),
    .wen_in    (wen[0]),
    .waddr_in  (waddr),
    .wdata_in  (wdata[2]),
    .wmask_in  ({64{1'b1}})
  );

  fakeregfile_128x64 u_rf_b0_c3 (
    .rclk      (clk),
    .wclk      (clk),
    .ren_in    (ren[0]),
    .raddr_in  (raddr),
    .rdata_out (rdata[3]),
    .wen_in    (wen[0]),
    .waddr_in  (waddr),
    .wdata_in  (wdata[3]),
    .wmask_in  ({64{1'b1}})
  );

  fakeregfile_128x64 u_rf_b1_c0 (
    .rclk      (clk),
    .wclk      (clk),
    .ren_in    (ren[1]),
    .raddr_in  (raddr),
    .rdata_out (rdata[4]),
    .wen_in    (wen[1]),
    .waddr_in  (waddr),
    .wdata_in  (wdata[0]),
    .wmask_in  ({64{1'b1}})
  );

  fakeregfile_128x64 u_rf_b1_c1 (
    .rclk      (clk),
    .wclk      (clk),
    .ren_in    (ren[1]),
    .raddr_in  (raddr),
    .rdata_out (rdata[5]),
    .wen_in    (wen[1]),
    .waddr_in  (waddr),
    .wdata_in  (wdata[1]),
    .wmask_in  ({64{1'b1}})
  );

  fakeregfile_128x64 u_rf_b1_c2 (
    .rclk      (clk),
    .wclk      (clk),
    .ren_in    (ren[1]),
    .raddr_in  (raddr),
    .rdata_out (rdata[6]),
    .wen_in    (wen[1]),
    .waddr_in  (waddr),
    .wdata_in  (wdata[2]),
    .wmask_in  ({64{1'b1}})
  );

  fakeregfile_128x64 u_rf_b1_c3 (
    .rclk      (clk),
    .wclk      (clk),
    .ren_in    (ren[1]),
    .raddr_in  (raddr),
    .rdata_out (rdata[7]),
    .wen_in    (wen[1]),
    .waddr_in  (waddr),
    .wdata_in  (wdata[3]),
    .wmask_in  ({64{1'b1}})
  );

  fakeregfile_128x64 u_rf_b2_c0 (
    .rclk      (clk),
    .wclk      (clk),
    .ren_in    (ren[2]),
    .raddr_in  (raddr),
    .rdata_out (rdata[8]),
    .wen_in    (wen[2]),
    .waddr_in  (waddr),
    .wdata_in  (wdata[0]),
    .wmask_in  ({64{1'b1}})
  );

  fakeregfile_128x64 u_rf_b2_c1 (
    .rclk      (clk),
    .wclk      (clk),
    .ren_in    (ren[2]),
    .raddr_in  (raddr),
    .rdata_out (rdata[9]),
    .wen_in    (wen[2]),
    .waddr_in  (waddr),
    .wdata_in  (wdata[1]),
    .wmask_in  ({64{1'b1}})
  );

  fakeregfile_128x64 u_rf_b2_c2 (
    .rclk      (clk),
    .wclk      (clk),
    .ren_in    (ren[2]),
    .raddr_in  (raddr),
    .rdata_out (rdata[10]),
    .wen_in    (wen[2]),
    .waddr_in  (waddr),
    .wdata_in  (wdata[2]),
    .wmask_in  ({64{1'b1}})
  );

  fakeregfile_128x64 u_rf_b2_c3 (
    .rclk      (clk),
    .wclk      (clk),
    .ren_in    (ren[2]),
    .raddr_in  (raddr),
    .rdata_out (rdata[11]),
    .wen_in    (wen[2]),
    .waddr_in  (waddr),
    .wdata_in  (wdata[3]),
    .wmask_in  ({64{1'b1}})
  );

  fakeregfile_128x64 u_rf_b3_c0 (
    .rclk      (clk),
    .wclk      (clk),
    .ren_in    (ren[3]),
    .raddr_in  (raddr),
    .rdata_out (rdata[12]),
    .wen_in    (wen[3]),
    .waddr_in  (waddr),
    .wdata_in  (wdata[0]),
    .wmask_in  ({64{1'b1}})
  );

  fakeregfile_128x64 u_rf_b3_c1 (
    .rclk      (clk),
    .wclk      (clk),
    .ren_in    (ren[3]),
    .raddr_in  (raddr),
    .rdata_out (rdata[13]),
    .wen_in    (wen[3]),
    .waddr_in  (waddr),
    .wdata_in  (wdata[1]),
    .wmask_in  ({64{1'b1}})
  );

  fakeregfile_128x64 u_rf_b3_c2 (
    .rclk      (clk),
    .wclk      (clk),
    .ren_in    (ren[3]),
    .raddr_in  (raddr),
    .rdata_out (rdata[14]),
    .wen_in    (wen[3]),
    .waddr_in  (waddr),
    .wdata_in  (wdata[2]),
    .wmask_in  ({64{1'b1}})
  );

  fakeregfile_128x64 u_rf_b3_c3 (
    .rclk      (clk),
    .wclk      (clk),
    .ren_in    (ren[3]),
    .raddr_in  (raddr),
    .rdata_out (rdata[15]),
    .wen_in    (wen[3]),
    .waddr_in  (waddr),
    .wdata_in  (wdata[3]),
    .wmask_in  ({64{1'b1}})
  );

  // READ BANK SELECT
  always_ff @(posedge clk) begin
    if (rd_en) begin
      rd_bank <= rd_row[1:0];
    end
  end

  // In scan the read code is the collar's write data, so that capture sees the encoder through the
  // read path and the read path takes values that the pattern sets.
  always_comb begin
    for (int c = 0; c < 4; c++) begin
      rd_code[64*c +: 64] = test_mode ? wdata[c] : rdata[rd_bank*4 + c];
    end
  end

  // SCAN OBSERVE
  // Parity of the addresses and enables that the macros see, held low outside scan so that no
  // functional path ends here. The chains alone read these flops.
  always_ff @(posedge clk) begin
    observe_read  <= test_mode && ^{raddr, ren_pre};
    observe_write <= test_mode && ^{waddr, wen_pre};
  end

  // MBIST
  mbist_seq #(
    .AW (7)
  ) u_mbist_seq (
    .clk        (clk),
    .rst        (rst),
    .run        (mbist_run),
    .active     (mb_active),
    .addr       (mb_addr),
    .read       (mb_read),
    .write      (mb_write),
    .wbit       (mb_wbit),
    .clear      (mb_clear),
    .check      (mb_check),
    .expect_bit (mb_expect),
    .check_addr (mb_check_addr),
    .done       (mb_done)
  );

  for (genvar m = 0; m < 16; m++) begin : g_cmp
    mbist_cmp #(
      .W  (64),
      .AW (7)
    ) u_mbist_cmp (
      .clk        (clk),
      .rst        (rst),
      .clear      (mb_clear),
      .check      (mb_check),
      .expect_bit (mb_expect),
      .addr       (mb_check_addr),
      .rdata      (rdata[m]),
      .fail       (fail[m]),
      .fail_addr  (fail_addr[m])
    );
  end

  // MBIST RESULTS
  // Registered so that the slice outputs leave straight from flops.
  always_ff @(posedge clk) begin
    if (rst) begin
      mbist_done     <= 1'b0;
      mbist_fail     <= 1'b0;
      mbist_sel_fail <= 1'b0;
      mbist_sel_addr <= '0;
    end else begin
      mbist_done     <= mb_done;
      mbist_fail     <= |fail;
      mbist_sel_fail <= fail[mbist_sel];
      mbist_sel_addr <= fail_addr[mbist_sel];
    end
  end

endmodule
