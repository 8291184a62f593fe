// Timer entry store on the 2048x39 RAM, with the MBIST collar.
module mem_timer (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_mode,
  input  logic        ce,
  input  logic        we,
  input  logic [10:0] addr,
  input  logic [38:0] wdata,
  output logic [38:0] rdata,
  input  logic        mbist_run,
  output logic        mbist_done,
  output logic        mbist_fail,
  output logic [10:0] mbist_fail_addr
);

  logic        mb_active;
  logic [10:0] mb_addr;
  logic        mb_read;
  logic        mb_write;
  logic        mb_wbit;
  logic        mb_clear;
  logic        mb_check;
  logic        mb_expect;
  logic [10:0] mb_check_addr;

  logic        ram_ce;
  logic        ram_we;
  logic [10:0] ram_addr;
  logic [38:0] ram_wdata;
  logic [38:0] ram_rdata;
  logic        ram_ce_pre;
  logic        ram_we_pre;
  logic        rd_through;
  (* keep *) logic observe_port;

  // PORT SELECT
  // Scan holds the macro idle on both paths, since shifted data can start a march.
  assign ram_ce_pre = mb_active ? (mb_read || mb_write) : ce;
  assign ram_we_pre = mb_active ? mb_write : we;
  assign ram_ce    = ram_ce_pre && !test_mode;
  assign ram_we    = ram_we_pre;
  assign ram_addr  = mb_active ? mb_addr : addr;
  assign ram_wdata = mb_active ? {39{mb_wbit}} : wdata;

  // MACRO
  fakeram7_2048x39 u_ram_timer (
    .clk     (clk),
    .ce_in   (ram_ce),
    .we_in   (ram_we),
    .addr_in (ram_addr),
    .wd_in   (ram_wdata),
    .rd_out  (ram_rdata)
  );

  // SCAN BYPASS
  // In scan the read data is the write data of a write, so that capture sees the write path
  // through the read path and the read path takes values that the pattern sets.
  assign rd_through = test_mode && ram_ce_pre && ram_we_pre;
  assign rdata = ({39{rd_through}} & ram_wdata) | ({39{!test_mode}} & ram_rdata);

  // SCAN OBSERVE
  // Parity of the address and enables that the macro sees, held low outside scan so that no
  // functional path ends here. The chains alone read this flop.
  always_ff @(posedge clk) begin
    observe_port <= test_mode && ^{ram_addr, ram_ce_pre, ram_we_pre};
  end

  // MBIST
  mbist_seq #(
    .AW (11)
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
    .done       (mbist_done)
  );

  mbist_cmp #(
    .W  (39),
    .AW (11)
  ) u_mbist_cmp (
    .clk        (clk),
    .rst        (rst),
    .clear      (mb_clear),
    .check      (mb_check),
    .expect_bit (mb_expect),
    .addr       (mb_check_addr),
    .rdata      (rdata),
    .fail       (mbist_fail),
    .fail_addr  (mbist_fail_addr)
  );

endmodule
