// Control sub-top: resets, AHB-Lite registers, TAP and MBIST controller.
module ack_ctrl (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            hclk,
  input  logic            hresetn,
  input  logic            tck,
  input  logic            trst_n,
  output logic            core_rst,
  output logic            test_mode,
  input  logic            hsel,
  input  logic [11:0]     haddr,
  input  logic [1:0]      htrans,
  input  logic            hwrite,
  input  logic [2:0]      hsize,
  input  logic [31:0]     hwdata,
  input  logic            hready,
  output logic [31:0]     hrdata,
  output logic            hreadyout,
  output logic            hresp,
  input  logic            tms,
  input  logic            tdi,
  output logic            tdo,
  output logic [4:0]      cfg_exponent,
  output logic [11:0]     cfg_default_mad,
  output logic            init_valid,
  output logic [10:0]     init_conn,
  output logic [11:0]     init_mad,
  input  logic            init_ready,
  input  logic            init_done,
  input  logic            eng_ready,
  input  logic [3:0]      cnt_single,
  input  logic [3:0]      cnt_double,
  input  logic [3:0]      cnt_drop,
  output logic            eng_clear,
  output logic            mbist_hold,
  output logic            mbist_run,
  input  logic [3:0]      slice_mbist_done,
  input  logic [3:0]      slice_mbist_fail,
  output logic [3:0]      slice_mbist_sel,
  input  logic [3:0]      slice_sel_fail,
  input  logic [3:0][6:0] slice_sel_addr,
  input  logic            timer_mbist_done,
  input  logic            timer_mbist_fail,
  input  logic [10:0]     timer_fail_addr,
  input  logic            stage_mbist_done,
  input  logic            stage_mbist_fail,
  input  logic [5:0]      stage_fail_addr
);

  // RESETS
  logic fabric_rst;
  logic core_rst_seen_n;

  // AHB SIDE
  logic        core_alive;
  logic        core_ready;
  logic        core_alive_sync;
  logic        core_ready_sync;
  logic        status_seq_sync;
  logic        status_seen;
  logic [2:0]  mbist_status;               // {fail, done, busy}
  logic        core_up;
  logic        xing_valid;
  logic [36:0] xing_data;
  logic        xing_abort;
  logic        xing_ready;
  logic        xing_done;
  logic [32:0] xing_rsp;

  // CORE SIDE
  logic        req_valid;
  logic [36:0] req_data;
  logic        req_done;
  logic [32:0] req_rsp;
  logic        start_ahb;
  logic        start_tap;
  logic        tap_reset_sync;
  logic [6:0]  mbist_sel;
  logic        mbist_busy;
  logic        mbist_done;
  logic        mbist_fail;
  logic [15:0] mbist_cycles;
  logic        sel_fail;
  logic [10:0] sel_addr;
  logic        status_seq;
  logic [2:0]  status_word;

  // TAP SIDE
  logic        tap_reset;
  logic        tap_start_req;
  logic        tap_start_ack;
  logic        tap_sel_req;
  logic [6:0]  tap_sel_data;
  logic        tap_sel_ack;
  logic        tap_result_seen;
  logic        tap_result_seq;
  logic [21:0] tap_result;

  ack_reset_ctrl u_reset_ctrl (
    .clk             (clk),
    .rst_n           (rst_n),
    .hclk            (hclk),
    .hresetn         (hresetn),
    .test_mode       (test_mode),
    .core_rst        (core_rst),
    .fabric_rst      (fabric_rst),
    .core_rst_seen_n (core_rst_seen_n)
  );

  // CORE STATUS TO AHB
  sync2 #(
    .W (3)
  ) u_status_sync (
    .clk (hclk),
    .d   ({core_alive, core_ready, status_seq}),
    .q   ({core_alive_sync, core_ready_sync, status_seq_sync})
  );

  assign core_up = core_alive_sync && core_rst_seen_n;

  // The MBIST bits are taken as one word, once status_seq has shown that the core holds it.
  // Both sides start from zero in a core reset, and a fabric reset keeps the last word.
  always_ff @(posedge hclk) begin
    if (!core_rst_seen_n) begin
      status_seen  <= 1'b0;
      mbist_status <= '0;
    end else if (status_seq_sync != status_seen) begin
      status_seen  <= status_seq_sync;
      mbist_status <= status_word;
    end
  end

  ack_ahb_regs u_ahb_regs (
    .hclk       (hclk),
    .fabric_rst (fabric_rst),
    .hsel       (hsel),
    .haddr      (haddr),
    .htrans     (htrans),
    .hwrite     (hwrite),
    .hsize      (hsize),
    .hwdata     (hwdata),
    .hready     (hready),
    .hrdata     (hrdata),
    .hreadyout  (hreadyout),
    .hresp      (hresp),
    .core_up    (core_up),
    .status     ({mbist_status, core_ready_sync && core_rst_seen_n}),
    .xing_valid (xing_valid),
    .xing_data  (xing_data),
    .xing_abort (xing_abort),
    .xing_ready (xing_ready),
    .xing_done  (xing_done),
    .xing_rsp   (xing_rsp)
  );

  // A request that meets a core reset is answered ERROR.
  ack_reg_xing #(
    .REQ_W     (37),
    .RSP_W     (33),
    .RESET_RSP ({1'b1, 32'd0})
  ) u_reg_xing (
    .src_clk      (hclk),
    .src_rst      (fabric_rst),
    .dst_rst_seen (!core_rst_seen_n),
    .src_valid    (xing_valid),
    .src_data     (xing_data),
    .src_abort    (xing_abort),
    .src_ready    (xing_ready),
    .src_done     (xing_done),
    .src_rsp      (xing_rsp),
    .dst_clk      (clk),
    .dst_rst      (core_rst),
    .dst_valid    (req_valid),
    .dst_data     (req_data),
    .dst_done     (req_done),
    .dst_rsp      (req_rsp)
  );

  ack_core_regs u_core_regs (
    .clk             (clk),
    .rst             (core_rst),
    .req_valid       (req_valid),
    .req_data        (req_data),
    .req_done        (req_done),
    .req_rsp         (req_rsp),
    .eng_ready       (eng_ready),
    .eng_clear       (eng_clear),
    .mbist_hold      (mbist_hold),
    .cfg_exponent    (cfg_exponent),
    .cfg_default_mad (cfg_default_mad),
    .init_valid      (init_valid),
    .init_conn       (init_conn),
    .init_mad        (init_mad),
    .init_ready      (init_ready),
    .init_done       (init_done),
    .cnt_single      (cnt_single),
    .cnt_double      (cnt_double),
    .cnt_drop        (cnt_drop),
    .core_alive      (core_alive),
    .core_ready      (core_ready),
    .status_seen     (status_seen),
    .status_seq      (status_seq),
    .status_word     (status_word),
    .start_ahb       (start_ahb),
    .start_tap       (start_tap),
    .tap_reset_sync  (tap_reset_sync),
    .mbist_sel       (mbist_sel),
    .mbist_busy      (mbist_busy),
    .mbist_done      (mbist_done),
    .mbist_fail      (mbist_fail),
    .mbist_cycles    (mbist_cycles),
    .sel_fail        (sel_fail),
    .sel_addr        (sel_addr),
    .tap_reset       (tap_reset),
    .tap_start_req   (tap_start_req),
    .tap_start_ack   (tap_start_ack),
    .tap_sel_req     (tap_sel_req),
    .tap_sel_data    (tap_sel_data),
    .tap_sel_ack     (tap_sel_ack),
    .tap_result_seen (tap_result_seen),
    .tap_result_seq  (tap_result_seq),
    .tap_result      (tap_result)
  );

  ack_mbist_ctrl u_mbist_ctrl (
    .clk             (clk),
    .rst             (core_rst),
    .start_ahb       (start_ahb),
    .start_tap       (start_tap),
    .tap_reset       (tap_reset_sync),
    .eng_ready       (eng_ready),
    .eng_clear       (eng_clear),
    .mbist_hold      (mbist_hold),
    .mbist_run       (mbist_run),
    .slice_done      (slice_mbist_done),
    .slice_fail      (slice_mbist_fail),
    .timer_done      (timer_mbist_done),
    .timer_fail      (timer_mbist_fail),
    .stage_done      (stage_mbist_done),
    .stage_fail      (stage_mbist_fail),
    .sel             (mbist_sel),
    .slice_sel_fail  (slice_sel_fail),
    .slice_sel_addr  (slice_sel_addr),
    .timer_fail_addr (timer_fail_addr),
    .stage_fail_addr (stage_fail_addr),
    .busy            (mbist_busy),
    .done            (mbist_done),
    .fail            (mbist_fail),
    .cycles          (mbist_cycles),
    .sel_fail        (sel_fail),
    .sel_addr        (sel_addr)
  );

  assign slice_mbist_sel = mbist_sel[3:0];

  // trst_n resets the TAP directly, as IEEE 1149.1 defines it, because TCK
  // may be stopped. TMS is high at its release, so every flop that it resets
  // is then already at its reset value and a release close to a TCK edge is
  // harmless. The selection handshake follows the core reset instead.
  ack_tap u_tap (
    .tck         (tck),
    .trst_n      (trst_n),
    .rst_n       (rst_n),
    .tms         (tms),
    .tdi         (tdi),
    .tdo         (tdo),
    .test_mode   (test_mode),
    .tap_reset   (tap_reset),
    .start_req   (tap_start_req),
    .start_ack   (tap_start_ack),
    .sel_req     (tap_sel_req),
    .sel_data    (tap_sel_data),
    .sel_ack     (tap_sel_ack),
    .result_seq  (tap_result_seq),
    .result_hold (tap_result),
    .result_seen (tap_result_seen)
  );

endmodule
