// Beccles-ACK top: four slices, the distributor, the ACK timer, the frame path and control.
module beccles_ack (
  // CORE CLOCK AND ARRIVALS
  input  logic         clk,
  input  logic         rst_n,
  input  logic         arr_valid,
  output logic         arr_ready,
  input  logic [10:0]  arr_conn,
  input  logic [61:0]  arr_pn,
  input  logic [23:0]  arr_time,
  input  logic         arr_eliciting,
  input  logic [23:0]  now_us,

  // FRAMES, REQUESTS AND DUE NOTICES
  output logic         frm_valid,
  input  logic         frm_ready,
  output logic [255:0] frm_data,
  output logic [10:0]  frm_conn,
  output logic         frm_last,
  output logic [5:0]   frm_bytes,
  input  logic         req_valid,
  output logic         req_ready,
  input  logic [10:0]  req_conn,
  output logic         due_valid,
  input  logic         due_ready,
  output logic [10:0]  due_conn,

  // AHB-LITE
  input  logic         hclk,
  input  logic         hresetn,
  input  logic         hsel,
  input  logic [11:0]  haddr,
  input  logic [1:0]   htrans,
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  input  logic [31:0]  hwdata,
  input  logic         hready,
  output logic [31:0]  hrdata,
  output logic         hreadyout,
  output logic         hresp,

  // TAP AND SCAN
  input  logic         tck,
  input  logic         tms,
  input  logic         tdi,
  input  logic         trst_n,
  output logic         tdo,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,            // [15:12] feed the top chains once stitched
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out
);

  // CONTROL SIGNALS
  logic             core_rst;
  logic             eng_clear;
  logic             mbist_hold;
  logic             mbist_run;
  logic             test_mode;
  logic             eng_ready;
  logic [4:0]       cfg_exponent;
  logic [11:0]      cfg_default_mad;

  // NOW REGISTER
  logic [23:0]      now_q;

  always_ff @(posedge clk) begin
    now_q <= now_us;
  end

  // READY OUTPUTS
  // Both readies are registers gated by the raw reset pin, so that no
  // transfer is taken at an edge where the core reset has already asserted.
  logic             arr_ready_q;
  logic             req_ready_q;

  assign arr_ready = arr_ready_q & rst_n;
  assign req_ready = req_ready_q & rst_n;

  // SLICE PORTS
  logic [3:0]       op_ready;
  logic [3:0]       op_valid;
  logic [3:0][1:0]  op_kind;
  logic [3:0]       op_fold;
  logic [3:0][8:0]  op_row;
  logic [3:0][61:0] op_pn;
  logic [3:0][23:0] op_time;
  logic [3:0]       op_eliciting;
  logic [3:0][11:0] op_mad;
  logic [3:0]       rd_valid;
  logic [3:0][255:0] rd_data;
  logic [3:0]       ev_valid;
  logic [3:0][1:0]  ev_kind;
  logic [3:0][8:0]  ev_row;
  logic [3:0][23:0] ev_time;
  logic [3:0][11:0] ev_mad;
  logic [3:0]       cnt_single;
  logic [3:0]       cnt_double;
  logic [3:0]       cnt_drop;
  logic [3:0]       slice_mbist_done;
  logic [3:0]       slice_mbist_fail;
  logic [3:0]       slice_mbist_sel;
  logic [3:0]       slice_sel_fail;
  logic [3:0][6:0]  slice_sel_addr;

  // SLICE CHAINS IN SERIES
  // The chains of slices 1, 2 and 3 run one after another. Each slice chain ends on a lockup latch
  // that opens while clk is low, which also serves the join to the next slice.
  logic [5:0]       chain_1_2;
  logic [5:0]       chain_2_3;

  // SLICES
  ack_slice u_slice0 (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[5:0]),
    .scan_out        (scan_out[5:0]),
    .cfg_default_mad (cfg_default_mad),
    .op_ready        (op_ready[0]),
    .op_valid        (op_valid[0]),
    .op_kind         (op_kind[0]),
    .op_fold         (op_fold[0]),
    .op_row          (op_row[0]),
    .op_pn           (op_pn[0]),
    .op_time         (op_time[0]),
    .op_eliciting    (op_eliciting[0]),
    .op_mad          (op_mad[0]),
    .rd_valid        (rd_valid[0]),
    .rd_data         (rd_data[0]),
    .ev_valid        (ev_valid[0]),
    .ev_kind         (ev_kind[0]),
    .ev_row          (ev_row[0]),
    .ev_time         (ev_time[0]),
    .ev_mad          (ev_mad[0]),
    .cnt_single      (cnt_single[0]),
    .cnt_double      (cnt_double[0]),
    .cnt_drop        (cnt_drop[0]),
    .mbist_run       (mbist_run),
    .mbist_done      (slice_mbist_done[0]),
    .mbist_fail      (slice_mbist_fail[0]),
    .mbist_sel       (slice_mbist_sel),
    .mbist_sel_fail  (slice_sel_fail[0]),
    .mbist_sel_addr  (slice_sel_addr[0])
  );

  ack_slice u_slice1 (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[11:6]),
    .scan_out        (chain_1_2),
    .cfg_default_mad (cfg_default_mad),
    .op_ready        (op_ready[1]),
    .op_valid        (op_valid[1]),
    .op_kind         (op_kind[1]),
    .op_fold         (op_fold[1]),
    .op_row          (op_row[1]),
    .op_pn           (op_pn[1]),
    .op_time         (op_time[1]),
    .op_eliciting    (op_eliciting[1]),
    .op_mad          (op_mad[1]),
    .rd_valid        (rd_valid[1]),
    .rd_data         (rd_data[1]),
    .ev_valid        (ev_valid[1]),
    .ev_kind         (ev_kind[1]),
    .ev_row          (ev_row[1]),
    .ev_time         (ev_time[1]),
    .ev_mad          (ev_mad[1]),
    .cnt_single      (cnt_single[1]),
    .cnt_double      (cnt_double[1]),
    .cnt_drop        (cnt_drop[1]),
    .mbist_run       (mbist_run),
    .mbist_done      (slice_mbist_done[1]),
    .mbist_fail      (slice_mbist_fail[1]),
    .mbist_sel       (slice_mbist_sel),
    .mbist_sel_fail  (slice_sel_fail[1]),
    .mbist_sel_addr  (slice_sel_addr[1])
  );

  ack_slice u_slice2 (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (chain_1_2),
    .scan_out        (chain_2_3),
    .cfg_default_mad (cfg_default_mad),
    .op_ready        (op_ready[2]),
    .op_valid        (op_valid[2]),
    .op_kind         (op_kind[2]),
    .op_fold         (op_fold[2]),
    .op_row          (op_row[2]),
    .op_pn           (op_pn[2]),
    .op_time         (op_time[2]),
    .op_eliciting    (op_eliciting[2]),
    .op_mad          (op_mad[2]),
    .rd_valid        (rd_valid[2]),
    .rd_data         (rd_data[2]),
    .ev_valid        (ev_valid[2]),
    .ev_kind         (ev_kind[2]),
    .ev_row          (ev_row[2]),
    .ev_time         (ev_time[2]),
    .ev_mad          (ev_mad[2]),
    .cnt_single      (cnt_single[2]),
    .cnt_double      (cnt_double[2]),
    .cnt_drop        (cnt_drop[2]),
    .mbist_run       (mbist_run),
    .mbist_done      (slice_mbist_done[2]),
    .mbist_fail      (slice_mbist_fail[2]),
    .mbist_sel       (slice_mbist_sel),
    .mbist_sel_fail  (slice_sel_fail[2]),
    .mbist_sel_addr  (slice_sel_addr[2])
  );

  ack_slice u_slice3 (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (chain_2_3),
    .scan_out        (scan_out[11:6]),
    .cfg_default_mad (cfg_default_mad),
    .op_ready        (op_ready[3]),
    .op_valid        (op_valid[3]),
    .op_kind         (op_kind[3]),
    .op_fold         (op_fold[3]),
    .op_row          (op_row[3]),
    .op_pn           (op_pn[3]),
    .op_time         (op_time[3]),
    .op_eliciting    (op_eliciting[3]),
    .op_mad          (op_mad[3]),
    .rd_valid        (rd_valid[3]),
    .rd_data         (rd_data[3]),
    .ev_valid        (ev_valid[3]),
    .ev_kind         (ev_kind[3]),
    .ev_row          (ev_row[3]),
    .ev_time         (ev_time[3]),
    .ev_mad          (ev_mad[3]),
    .cnt_single      (cnt_single[3]),
    .cnt_double      (cnt_double[3]),
    .cnt_drop        (cnt_drop[3]),
    .mbist_run       (mbist_run),
    .mbist_done      (slice_mbist_done[3]),
    .mbist_fail      (slice_mbist_fail[3]),
    .mbist_sel       (slice_mbist_sel),
    .mbist_sel_fail  (slice_sel_fail[3]),
    .mbist_sel_addr  (slice_sel_addr[3])
  );

  // The top chains are not stitched yet.
  assign scan_out[15:12] = 4'd0;

  // DISTRIBUTOR
  logic             rdo_valid;
  logic [10:0]      rdo_conn;
  logic             init_valid;
  logic [10:0]      init_conn;
  logic [11:0]      init_mad;
  logic             init_ready;
  logic             init_done;
  logic [3:0]       chk_valid;
  logic [3:0][8:0]  chk_row;
  logic [3:0]       chk_ready;
  logic [3:0]       ev_credit;
  logic [3:0]       ev_take;
  logic             timer_ready;

  ack_distributor u_distributor (
    .clk           (clk),
    .core_rst      (core_rst),
    .eng_clear     (eng_clear),
    .mbist_hold    (mbist_hold),
    .scan_en       (scan_en),
    .arr_valid     (arr_valid),
    .arr_ready_q   (arr_ready_q),
    .arr_conn      (arr_conn),
    .arr_pn        (arr_pn),
    .arr_time      (arr_time),
    .arr_eliciting (arr_eliciting),
    .rdo_valid     (rdo_valid),
    .rdo_conn      (rdo_conn),
    .init_valid    (init_valid),
    .init_conn     (init_conn),
    .init_mad      (init_mad),
    .init_ready    (init_ready),
    .init_done     (init_done),
    .chk_valid     (chk_valid),
    .chk_row       (chk_row),
    .chk_ready     (chk_ready),
    .ev_credit     (ev_credit),
    .ev_take       (ev_take),
    .timer_ready   (timer_ready),
    .op_ready      (op_ready),
    .op_valid      (op_valid),
    .op_kind       (op_kind),
    .op_fold       (op_fold),
    .op_row        (op_row),
    .op_pn         (op_pn),
    .op_time       (op_time),
    .op_eliciting  (op_eliciting),
    .op_mad        (op_mad),
    .eng_ready     (eng_ready)
  );

  // ACK TIMER
  logic             timer_mbist_done;
  logic             timer_mbist_fail;
  logic [10:0]      timer_fail_addr;

  ack_timer u_timer (
    .clk             (clk),
    .core_rst        (core_rst),
    .eng_clear       (eng_clear),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .now_us          (now_q),
    .ev_valid        (ev_valid),
    .ev_kind         (ev_kind),
    .ev_row          (ev_row),
    .ev_time         (ev_time),
    .ev_mad          (ev_mad),
    .ev_take         (ev_take),
    .ev_credit       (ev_credit),
    .chk_valid       (chk_valid),
    .chk_row         (chk_row),
    .chk_ready       (chk_ready),
    .timer_ready     (timer_ready),
    .due_valid       (due_valid),
    .due_ready       (due_ready),
    .due_conn        (due_conn),
    .mbist_run       (mbist_run),
    .mbist_done      (timer_mbist_done),
    .mbist_fail      (timer_mbist_fail),
    .mbist_fail_addr (timer_fail_addr)
  );

  // FRAME PATH
  logic             snap_req_valid;
  logic [10:0]      snap_req_conn;
  logic             snap_valid;
  logic [243:0]     snap_data;
  logic             stage_empty;
  logic [6:0]       stage_free;
  logic             enc_valid;
  logic [243:0]     enc_data;
  logic             enc_ready;
  logic             stage_mbist_done;
  logic             stage_mbist_fail;
  logic [5:0]       stage_fail_addr;

  ack_request_fe u_request_fe (
    .clk            (clk),
    .core_rst       (core_rst),
    .eng_clear      (eng_clear),
    .eng_ready      (eng_ready),
    .mbist_hold     (mbist_hold),
    .req_valid      (req_valid),
    .req_conn       (req_conn),
    .req_ready_q    (req_ready_q),
    .rdo_valid      (rdo_valid),
    .rdo_conn       (rdo_conn),
    .snap_req_valid (snap_req_valid),
    .snap_req_conn  (snap_req_conn),
    .snap_valid     (snap_valid),
    .stage_empty    (stage_empty),
    .stage_free     (stage_free)
  );

  ack_readout u_readout (
    .clk            (clk),
    .core_rst       (core_rst),
    .eng_clear      (eng_clear),
    .rd_valid       (rd_valid),
    .rd_data        (rd_data),
    .snap_req_valid (snap_req_valid),
    .snap_req_conn  (snap_req_conn),
    .snap_valid     (snap_valid),
    .snap_data      (snap_data)
  );

  ack_staging u_staging (
    .clk             (clk),
    .core_rst        (core_rst),
    .eng_clear       (eng_clear),
    .test_mode       (test_mode),
    .snap_valid      (snap_valid),
    .snap_data       (snap_data),
    .enc_valid       (enc_valid),
    .enc_data        (enc_data),
    .enc_ready       (enc_ready),
    .stage_empty     (stage_empty),
    .stage_free      (stage_free),
    .mbist_run       (mbist_run),
    .mbist_done      (stage_mbist_done),
    .mbist_fail      (stage_mbist_fail),
    .mbist_fail_addr (stage_fail_addr)
  );

  ack_encoder u_encoder (
    .clk          (clk),
    .core_rst     (core_rst),
    .eng_clear    (eng_clear),
    .now_us       (now_q),
    .cfg_exponent (cfg_exponent),
    .enc_valid    (enc_valid),
    .enc_data     (enc_data),
    .enc_ready    (enc_ready),
    .frm_valid    (frm_valid),
    .frm_ready    (frm_ready),
    .frm_data     (frm_data),
    .frm_conn     (frm_conn),
    .frm_last     (frm_last),
    .frm_bytes    (frm_bytes)
  );

  // REGISTERS, TAP, MBIST AND RESET
  ack_ctrl u_ctrl (
    .clk              (clk),
    .rst_n            (rst_n),
    .hclk             (hclk),
    .hresetn          (hresetn),
    .tck              (tck),
    .trst_n           (trst_n),
    .core_rst         (core_rst),
    .test_mode        (test_mode),
    .hsel             (hsel),
    .haddr            (haddr),
    .htrans           (htrans),
    .hwrite           (hwrite),
    .hsize            (hsize),
    .hwdata           (hwdata),
    .hready           (hready),
    .hrdata           (hrdata),
    .hreadyout        (hreadyout),
    .hresp            (hresp),
    .tms              (tms),
    .tdi              (tdi),
    .tdo              (tdo),
    .cfg_exponent     (cfg_exponent),
    .cfg_default_mad  (cfg_default_mad),
    .init_valid       (init_valid),
    .init_conn        (init_conn),
    .init_mad         (init_mad),
    .init_ready       (init_ready),
    .init_done        (init_done),
    .eng_ready        (eng_ready),
    .cnt_single       (cnt_single),
    .cnt_double       (cnt_double),
    .cnt_drop         (cnt_drop),
    .eng_clear        (eng_clear),
    .mbist_hold       (mbist_hold),
    .mbist_run        (mbist_run),
    .slice_mbist_done (slice_mbist_done),
    .slice_mbist_fail (slice_mbist_fail),
    .slice_mbist_sel  (slice_mbist_sel),
    .slice_sel_fail   (slice_sel_fail),
    .slice_sel_addr   (slice_sel_addr),
    .timer_mbist_done (timer_mbist_done),
    .timer_mbist_fail (timer_mbist_fail),
    .timer_fail_addr  (timer_fail_addr),
    .stage_mbist_done (stage_mbist_done),
    .stage_mbist_fail (stage_mbist_fail),
    .stage_fail_addr  (stage_fail_addr)
  );

endmodule
