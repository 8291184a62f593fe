// Arrivals, requests, frames and due notices for the final-netlist benches, checked by the scoreboard rules.
module final_traffic (
  input  logic         clk,
  output logic         arr_valid,
  input  logic         arr_ready,
  output logic [10:0]  arr_conn,
  output logic [61:0]  arr_pn,
  output logic [23:0]  arr_time,
  output logic         arr_eliciting,
  output logic [23:0]  now_us,
  output logic         req_valid,
  input  logic         req_ready,
  output logic [10:0]  req_conn,
  input  logic         frm_valid,
  output logic         frm_ready,
  input  logic [255:0] frm_data,
  input  logic [10:0]  frm_conn,
  input  logic         frm_last,
  input  logic [5:0]   frm_bytes,
  input  logic         due_valid,
  output logic         due_ready,
  input  logic [10:0]  due_conn
);
  timeunit 1ns;
  timeprecision 1ps;

  import ack_ref_pkg::*;

  localparam real DRIVE_DELAY  = 0.1;   // after the rising edge
  localparam int  READY_LIMIT  = 400;   // cycles an offered arrival or request may wait
  localparam int  FRAME_LIMIT  = 200;   // request taken to last word
  localparam int  NOTICE_LIMIT = 16500; // deadline passed to due notice
  localparam int  SWEEP_PASS   = 2048 + 64;  // every timer entry read once with the port idle

  bit          watching = 1'b1;         // receivers check and record
  int          errors = 0;
  int          checks = 0;
  int          exponent = 3;
  logic [11:0] default_mad = 12'd25;
  row_t        rows [int];              // rows touched since the last clearing

  // RECEIVERS
  // Outputs are registers, so the value seen at the falling edge is the one taken at the next
  // rising edge.
  logic [255:0] words [$];
  logic [5:0]   word_bytes [$];
  logic         word_last [$];
  logic [10:0]  word_conn [$];
  int           notices [$];
  longint       cycle = 0;
  longint       ready_low = 0;          // cycles with arr_ready low since the count was cleared

  initial begin
    arr_valid = 1'b0;
    arr_conn = '0;
    arr_pn = '0;
    arr_time = '0;
    arr_eliciting = 1'b0;
    now_us = 24'd5000;
    req_valid = 1'b0;
    req_conn = '0;
    frm_ready = 1'b1;
    due_ready = 1'b1;
  end

  always @(posedge clk) cycle++;

  always @(negedge clk) begin
    if (!watching) begin
    end else if (frm_valid === 1'b1) begin
      words.push_back(frm_data);
      word_bytes.push_back(frm_bytes);
      word_last.push_back(frm_last);
      word_conn.push_back(frm_conn);
    end else if (frm_valid !== 1'b0) begin
      error("frm_valid unknown");
    end
    if (!watching) begin
    end else if (due_valid === 1'b1) begin
      notices.push_back(int'(due_conn));
    end else if (due_valid !== 1'b0) begin
      error("due_valid unknown");
    end
    if (arr_ready !== 1'b1) ready_low++;
  end

  function automatic void error(string text);
    errors++;
    $display("TRAFFIC FAIL %s at %0.3f ns", text, $realtime);
  endfunction

  function automatic row_t row_of(int conn);
    return rows.exists(conn) ? rows[conn] : row_empty(default_mad);
  endfunction

  // Every row and timer entry is empty after a reset or a MBIST run.
  function automatic void forget();
    rows.delete();
    notices.delete();
  endfunction

  task automatic advance(int microseconds);
    @(posedge clk);
    #(DRIVE_DELAY);
    now_us = now_us + 24'(microseconds);
  endtask

  // DRIVING
  task automatic arrive(int conn, logic [61:0] pn, bit eliciting);
    merge_t merged;
    int     waited;
    @(posedge clk);
    #(DRIVE_DELAY);
    arr_valid = 1'b1;
    arr_conn = 11'(conn);
    arr_pn = pn;
    arr_time = now_us;
    arr_eliciting = eliciting;
    waited = 0;
    @(negedge clk);
    while (arr_ready !== 1'b1) begin
      if (++waited > READY_LIMIT) begin
        error($sformatf("arrival for conn %0d not taken in %0d cycles", conn, READY_LIMIT));
        break;
      end
      @(negedge clk);
    end
    @(posedge clk);
    #(DRIVE_DELAY);
    arr_valid = 1'b0;
    merged = row_merge(row_of(conn), pn, arr_time, MAX_RANGES);
    rows[conn] = merged.row;
  endtask

  // The frame must show every arrival offered before the request, as the rules merge them.
  task automatic request(int conn);
    frame_t  expected;
    int      waited;
    int      count;
    words.delete();
    word_bytes.delete();
    word_last.delete();
    word_conn.delete();
    @(posedge clk);
    #(DRIVE_DELAY);
    req_valid = 1'b1;
    req_conn = 11'(conn);
    waited = 0;
    @(negedge clk);
    while (req_ready !== 1'b1) begin
      if (++waited > READY_LIMIT) begin
        error($sformatf("request for conn %0d not taken in %0d cycles", conn, READY_LIMIT));
        break;
      end
      @(negedge clk);
    end
    @(posedge clk);
    #(DRIVE_DELAY);
    req_valid = 1'b0;

    expected = ack_frame(row_of(conn), now_us, exponent);
    count = frame_word_count(expected);
    waited = 0;
    while (words.size() == 0 || word_last[words.size() - 1] !== 1'b1) begin
      if (++waited > FRAME_LIMIT) break;
      @(posedge clk);
    end
    checks++;
    if (words.size() != count) begin
      error($sformatf("conn %0d: %0d frame words, expected %0d", conn, words.size(), count));
      return;
    end
    for (int index = 0; index < count; index++) begin
      if (words[index] !== frame_word(expected, index) || word_bytes[index] !== frame_word_bytes(expected, index)
          || word_last[index] !== frame_word_last(expected, index) || word_conn[index] !== 11'(conn)) begin
        error($sformatf("conn %0d word %0d: data %h bytes %0d last %b conn %0d, expected %h bytes %0d last %b",
                        conn, index, words[index], word_bytes[index], word_last[index], word_conn[index],
                        frame_word(expected, index), frame_word_bytes(expected, index),
                        frame_word_last(expected, index)));
      end
    end
    if (rows.exists(conn)) rows[conn].state = ST_IDLE;
  endtask

  // NOTICES
  function automatic int notices_of(int conn);
    int count;
    count = 0;
    foreach (notices[index]) if (notices[index] == conn) count++;
    return count;
  endfunction

  task automatic expect_notice(int conn, int limit = NOTICE_LIMIT);
    int waited;
    waited = 0;
    checks++;
    while (notices_of(conn) == 0) begin
      if (++waited > limit) begin
        error($sformatf("no due notice for conn %0d within %0d cycles", conn, limit));
        return;
      end
      @(posedge clk);
    end
  endtask

  function automatic void expect_no_notice(int conn);
    checks++;
    if (notices_of(conn) != 0) error($sformatf("%0d due notices for conn %0d, expected none", notices_of(conn), conn));
  endfunction

  // AFTER A RESET OR A RUN
  // A request finds an untouched row empty. A first and a second ack-eliciting arrival raise an
  // IMMEDIATE notice. A first arrival arms the timer with the default max_ack_delay, so no notice
  // comes in a whole sweep pass, and one comes once now_us has passed the deadline. The stale
  // connection was armed and given ranges before the clearing, and must show neither.
  task automatic fresh_engine(string label, int base, int stale = -1);
    int earlier;
    earlier = errors;
    forget();
    request(base);
    arrive(base + 4, 62'd700_000, 1'b1);
    arrive(base + 4, 62'd700_003, 1'b1);
    arrive(base + 4, 62'd700_004, 1'b0);
    expect_notice(base + 4, 64);
    request(base + 4);
    arrive(base + 8, 62'd123_456_789, 1'b1);
    repeat (SWEEP_PASS) @(posedge clk);
    expect_no_notice(base + 8);
    advance(1000 * int'(default_mad) + 1);
    expect_notice(base + 8, SWEEP_PASS);
    if (stale >= 0) begin
      repeat (SWEEP_PASS) @(posedge clk);
      expect_no_notice(stale);
      request(stale);
    end
    request(base + 8);
    $display("TRAFFIC %s: %s, %0d errors", label, errors == earlier ? "as after a reset" : "differs", errors - earlier);
  endtask

  // Arms a connection and gives it two ranges, to be cleared by what follows.
  task automatic leave_pending(int conn);
    arrive(conn, 62'd9_000, 1'b1);
    arrive(conn, 62'd9_010, 1'b0);
  endtask

endmodule
