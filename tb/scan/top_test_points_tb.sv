// Top bench run with probes on the test points of the timer and staging memories.
module top_test_points_tb;
  timeunit 1ns;
  timeprecision 1ps;

  beccles_ack_tb bench ();

  // TIMER MEMORY
  ram_watch #(.NAME("timer"), .AW(11), .W(39)) u_timer (
    .clk           (bench.clk),
    .rst_n         (bench.rst_n),
    .test_mode     (bench.dut.u_timer.u_mem_timer.test_mode),
    .ce            (bench.dut.u_timer.u_mem_timer.ce),
    .we            (bench.dut.u_timer.u_mem_timer.we),
    .addr          (bench.dut.u_timer.u_mem_timer.addr),
    .wdata         (bench.dut.u_timer.u_mem_timer.wdata),
    .march         (bench.dut.u_timer.u_mem_timer.u_mbist_seq.active),
    .march_addr    (bench.dut.u_timer.u_mem_timer.u_mbist_seq.addr),
    .march_read    (bench.dut.u_timer.u_mem_timer.u_mbist_seq.read),
    .march_write   (bench.dut.u_timer.u_mem_timer.u_mbist_seq.write),
    .march_bit     (bench.dut.u_timer.u_mem_timer.u_mbist_seq.wbit),
    .pin_ce        (bench.dut.u_timer.u_mem_timer.u_ram_timer.ce_in),
    .pin_we        (bench.dut.u_timer.u_mem_timer.u_ram_timer.we_in),
    .pin_addr      (bench.dut.u_timer.u_mem_timer.u_ram_timer.addr_in),
    .pin_wdata     (bench.dut.u_timer.u_mem_timer.u_ram_timer.wd_in),
    .rdata         (bench.dut.u_timer.ram_rdata),
    .compare_rdata (bench.dut.u_timer.u_mem_timer.u_mbist_cmp.rdata),
    .observe       (bench.dut.u_timer.u_mem_timer.observe_port)
  );

  // STAGING MEMORY
  ram_watch #(.NAME("staging"), .AW(6), .W(256)) u_staging (
    .clk           (bench.clk),
    .rst_n         (bench.rst_n),
    .test_mode     (bench.dut.u_staging.u_mem.test_mode),
    .ce            (bench.dut.u_staging.u_mem.ce),
    .we            (bench.dut.u_staging.u_mem.we),
    .addr          (bench.dut.u_staging.u_mem.addr),
    .wdata         (bench.dut.u_staging.u_mem.wdata),
    .march         (bench.dut.u_staging.u_mem.u_mbist_seq.active),
    .march_addr    (bench.dut.u_staging.u_mem.u_mbist_seq.addr),
    .march_read    (bench.dut.u_staging.u_mem.u_mbist_seq.read),
    .march_write   (bench.dut.u_staging.u_mem.u_mbist_seq.write),
    .march_bit     (bench.dut.u_staging.u_mem.u_mbist_seq.wbit),
    .pin_ce        (bench.dut.u_staging.u_mem.u_ram_stage.ce_in),
    .pin_we        (bench.dut.u_staging.u_mem.u_ram_stage.we_in),
    .pin_addr      (bench.dut.u_staging.u_mem.u_ram_stage.addr_in),
    .pin_wdata     (bench.dut.u_staging.u_mem.u_ram_stage.wd_in),
    .rdata         (bench.dut.u_staging.read_word),
    .compare_rdata (bench.dut.u_staging.u_mem.u_mbist_cmp.rdata),
    .observe       (bench.dut.u_staging.u_mem.observe_port)
  );

  // A scan run must have driven both paths of each memory in test mode.
  final begin
    if (bench.test_name == "scan"
        && (u_timer.functional_test == 0 || u_timer.march_test == 0 || u_timer.writes_test == 0
            || u_staging.functional_test == 0 || u_staging.march_test == 0 || u_staging.writes_test == 0))
      $error("the scan run drove too little in test mode to check");
  end

endmodule
