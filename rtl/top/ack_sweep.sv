// Timer sweep: reads the entries in turn and raises a CHECK for each one that has expired.
module ack_sweep (
  input  logic            clk,
  input  logic            clear,
  input  logic            scan_en,
  input  logic            run,             // entries cleared, macro not under MBIST
  input  logic            due_room,        // a due notice slot can still be reserved
  input  logic [23:0]     now_us,

  // TIMER PORT
  output logic            want,
  input  logic            read,            // port register takes this read at the edge
  output logic [10:0]     addr,
  input  logic [38:0]     ram_rdata,       // valid in the cycle after the macro edge

  // CHECK REQUESTS
  output logic [3:0]      chk_valid,
  output logic [3:0][8:0] chk_row,
  input  logic [3:0]      chk_ready,
  output logic            give_back        // a read that needs no CHECK returns its notice slot
);

  // Read decided in cycle c: port register at edge c + 1, macro at c + 2,
  // read register at c + 3, expiry stages at c + 4 and c + 5, CHECK at c + 6.
  localparam int STAGES = 5;

  logic [10:0]     pointer;
  logic [1:0]      slice;
  logic [3:0]      room;                   // a read of this slice can be taken
  logic [3:0][1:0] in_flight;              // reads of this slice in the pipeline

  assign slice = pointer[1:0];
  assign addr  = pointer;

  // A slice holds at most two reads and waiting CHECKs together, so a result
  // always finds room. Reads of one slice come four cycles apart at best, so
  // two cover the pipeline and the sweep can read every cycle.
  assign want = run && due_room && room[slice];

  always_ff @(posedge clk) begin
    if (clear) begin
      pointer <= 11'd0;
    end else if (read) begin
      pointer <= pointer + 11'd1;
    end
  end

  // READ TAGS
  logic [STAGES-1:0]       tag_valid;
  logic [STAGES-1:0][10:0] tag_addr;

  always_ff @(posedge clk) begin
    if (clear) begin
      tag_valid <= '0;
    end else begin
      tag_valid <= {tag_valid[STAGES-2:0], read};
    end
  end

  always_ff @(posedge clk) begin
    if (read) begin
      tag_addr[0] <= pointer;
    end
    for (int k = 1; k < STAGES; k++) begin
      if (tag_valid[k-1]) begin
        tag_addr[k] <= tag_addr[k-1];
      end
    end
  end

  // READ REGISTER
  logic [38:0] entry;
  logic        entry_clk;

  cg_wrap u_cg_entry (
    .clk       (clk),
    .en        (tag_valid[1]),
    .test_en   (scan_en),
    .gclk      (entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    entry <= ram_rdata;
  end

  // EXPIRY, FIRST STAGE
  // max_ack_delay * 1000 is taken as (mad << 10) - (mad << 4) - (mad << 3).
  // It stays below 2^22 for every 12-bit mad.
  logic [23:0] elapsed;
  logic [21:0] limit;
  logic        waiting_1;                  // armed and not notified
  logic        parity_error_1;
  logic        first_clk;

  cg_wrap u_cg_first (
    .clk       (clk),
    .en        (tag_valid[2]),
    .test_en   (scan_en),
    .gclk      (first_clk)
  );

  always_ff @(posedge first_clk) begin
    elapsed        <= now_us - entry[25:2];
    limit          <= {entry[37:26], 10'd0} - {6'd0, entry[37:26], 4'd0} - {7'd0, entry[37:26], 3'd0};
    waiting_1      <= entry[0] && !entry[1];
    parity_error_1 <= ^entry;
  end

  // EXPIRY, SECOND STAGE
  logic expired;
  logic waiting_2;
  logic parity_error_2;

  always_ff @(posedge clk) begin
    if (tag_valid[3]) begin
      expired        <= elapsed >= {2'd0, limit};
      waiting_2      <= waiting_1;
      parity_error_2 <= parity_error_1;
    end
  end

  // CHECK REGISTERS
  // A parity error counts as expired, so that the row is checked and the
  // check result rewrites the entry.
  logic       result;
  logic       check;
  logic [1:0] result_slice;

  assign result       = tag_valid[STAGES-1];
  assign result_slice = tag_addr[STAGES-1][1:0];
  assign check        = result && (parity_error_2 || (waiting_2 && expired));
  assign give_back    = result && !check;

  for (genvar s = 0; s < 4; s++) begin : g_check
    logic start;
    logic finish;
    logic waiting_full;

    assign start  = read && (slice == s);
    assign finish = result && (result_slice == s);

    always_ff @(posedge clk) begin
      if (clear) begin
        in_flight[s] <= 2'd0;
      end else if (start && !finish) begin
        in_flight[s] <= in_flight[s] + 2'd1;
      end else if (finish && !start) begin
        in_flight[s] <= in_flight[s] - 2'd1;
      end
    end

    ack_fifo #(
      .WIDTH (9),
      .DEPTH (2)
    ) u_checks (
      .clk        (clk),
      .clear      (clear),
      .scan_en    (scan_en),
      .push       (finish && check),
      .push_data  (tag_addr[STAGES-1][10:2]),
      .pop        (chk_ready[s]),
      .head_valid (chk_valid[s]),
      .head_data  (chk_row[s]),
      .full       (waiting_full)
    );

    assign room[s] = (in_flight[s] + 2'(chk_valid[s]) + 2'(waiting_full)) < 2'd2;
  end

endmodule
