// Frame staging: a FIFO of whole snapshots in the 64x256 macro, with bypass while empty.
module ack_staging (
  input  logic         clk,
  input  logic         core_rst,
  input  logic         eng_clear,
  input  logic         test_mode,

  // READOUT REGISTER
  input  logic         snap_valid,
  input  logic [243:0] snap_data,

  // ENCODER
  output logic         enc_valid,
  output logic [243:0] enc_data,
  input  logic         enc_ready,

  // REQUEST PACING
  output logic         stage_empty,
  output logic [6:0]   stage_free,

  // MBIST
  input  logic         mbist_run,
  output logic         mbist_done,
  output logic         mbist_fail,
  output logic [5:0]   mbist_fail_addr
);

  logic         rst;
  logic [5:0]   write_addr;
  logic [5:0]   read_addr;
  logic [6:0]   stored;            // entries written and not yet read
  logic         fetch_valid;       // read issued at the last edge
  /* verilator lint_off UNUSEDSIGNAL */
  logic [255:0] read_word;
  /* verilator lint_on UNUSEDSIGNAL */
  logic         head_valid;
  logic [243:0] head_data;
  logic         next_valid;
  logic [243:0] next_data;
  logic         keep_head;
  logic         queue_full;
  logic         memory_empty;
  logic         empty;
  logic         take;
  logic         bypass;
  logic         park;              // snapshot goes straight into the prefetch queue
  logic         write;
  logic         read;
  logic         arrive_valid;      // word joining the prefetch queue at the next edge
  logic [243:0] arrive_data;

  assign rst = core_rst | eng_clear;

  // FIFO STATE
  assign memory_empty = (stored == 7'd0) & !fetch_valid;
  assign empty        = memory_empty & !head_valid;

  // The prefetch queue counts a read in flight as held, so a read is issued
  // only where its word is certain to find a free place at the next edge.
  assign queue_full = next_valid | (head_valid & fetch_valid);

  // PORT SCHEDULE
  // The single port takes a write or a read in a cycle. A new frame always
  // wins, and reads fill the cycles between frames.
  // A frame that cannot bypass while the memory is empty is parked in the
  // prefetch queue instead of being written. Writing it would keep the memory
  // busy into the next frame's arrival, and at one request in three that
  // repeats for every frame, so the buffer would never drain after a stall.
  assign take   = enc_ready & head_valid;
  assign bypass = snap_valid & empty & enc_ready;
  assign park   = snap_valid & memory_empty & !bypass & (!next_valid | take);
  assign write  = snap_valid & !bypass & !park;
  assign read   = (stored != 7'd0) & !write & (!queue_full | take);

  always_ff @(posedge clk) begin
    if (rst) begin
      write_addr  <= '0;
      read_addr   <= '0;
      stored      <= '0;
      fetch_valid <= 1'b0;
    end else begin
      if (write) begin
        write_addr <= write_addr + 6'd1;
      end
      if (read) begin
        read_addr <= read_addr + 6'd1;
      end
      if (write && !read) begin
        stored <= stored + 7'd1;
      end else if (read && !write) begin
        stored <= stored - 7'd1;
      end
      fetch_valid <= read;
    end
  end

  // STAGING MEMORY
  mem_stage u_mem (
    .clk             (clk),
    .rst             (core_rst),
    .test_mode       (test_mode),
    .ce              (write | read),
    .we              (write),
    .addr            (write ? write_addr : read_addr),
    .wdata           ({12'd0, snap_data}),
    .rdata           (read_word),
    .mbist_run       (mbist_run),
    .mbist_done      (mbist_done),
    .mbist_fail      (mbist_fail),
    .mbist_fail_addr (mbist_fail_addr)
  );

  // PREFETCH QUEUE
  // Two registered entries keep the macro access time out of the encoder's
  // first stage and let reads run ahead of the encoder between writes. The
  // head is taken first, and a word read at the last edge or a parked
  // snapshot joins behind it. Parking needs an empty memory and no read in
  // flight, so the two never arrive together.
  assign keep_head    = head_valid & !take;
  assign arrive_valid = fetch_valid | park;
  assign arrive_data  = fetch_valid ? read_word[243:0] : snap_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
      next_valid <= 1'b0;
    end else begin
      head_valid <= keep_head | next_valid | arrive_valid;
      next_valid <= keep_head ? (next_valid | arrive_valid) : (next_valid & arrive_valid);
    end
  end

  always_ff @(posedge clk) begin
    if (!keep_head && (next_valid || arrive_valid)) begin
      head_data <= next_valid ? next_data : arrive_data;
    end
    if (arrive_valid && (keep_head != next_valid)) begin
      next_data <= arrive_data;
    end
  end

  // ENCODER SIDE
  assign enc_valid = head_valid | (snap_valid & empty);
  assign enc_data  = head_valid ? head_data : snap_data;

  // Pacing slows only for frames in the memory, which need read cycles. The
  // prefetch queue is emptied by the encoder alone.
  assign stage_empty = memory_empty;
  assign stage_free  = 7'd64 - stored;

endmodule
