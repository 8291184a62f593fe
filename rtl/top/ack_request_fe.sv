// ACK request front-end: request pacing, READOUT issue and the connection delay line.
module ack_request_fe (
  input  logic        clk,
  input  logic        core_rst,
  input  logic        eng_clear,

  // ENGINE STATUS
  input  logic        eng_ready,
  input  logic        mbist_hold,

  // REQUEST PORT
  input  logic        req_valid,
  input  logic [10:0] req_conn,
  output logic        req_ready_q,      // gated with the rst_n pin at the top

  // DISTRIBUTOR
  output logic        rdo_valid,
  output logic [10:0] rdo_conn,

  // READOUT REGISTER
  output logic        snap_req_valid,   // this request's snapshot is on rd_* now
  output logic [10:0] snap_req_conn,
  input  logic        snap_valid,

  // STAGING
  input  logic        stage_empty,
  input  logic [6:0]  stage_free
);

  // The request register is edge 0 and the slice snapshot is sampled at edge 7,
  // so the delay line holds the registers loaded at edges 1 to 6.
  localparam int DELAY = 6;

  logic                   rst;
  logic                   accept;
  logic [DELAY:1]         delay_valid;
  logic [DELAY:1][10:0]   delay_conn;
  logic [3:0]             in_flight;
  logic                   room;
  logic                   ready_next;

  assign rst    = core_rst | eng_clear;
  assign accept = req_valid & req_ready_q;

  // REQUEST REGISTER
  always_ff @(posedge clk) begin
    if (rst) begin
      rdo_valid <= 1'b0;
    end else begin
      rdo_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      rdo_conn <= req_conn;
    end
  end

  // DELAY LINE
  always_ff @(posedge clk) begin
    if (rst) begin
      delay_valid <= '0;
    end else begin
      delay_valid <= {delay_valid[DELAY-1:1], rdo_valid};
    end
  end

  always_ff @(posedge clk) begin
    delay_conn <= {delay_conn[DELAY-1:1], rdo_conn};
  end

  assign snap_req_valid = delay_valid[DELAY];
  assign snap_req_conn  = delay_conn[DELAY];

  // ROOM IN STAGING
  // Every frame between the request register and the staging write may still
  // need an entry, so a new request is taken only while more entries are free.
  always_comb begin
    in_flight = {3'd0, rdo_valid} + {3'd0, snap_valid};
    for (int i = 1; i <= DELAY; i++) begin
      in_flight = in_flight + {3'd0, delay_valid[i]};
    end
  end

  assign room = {3'd0, in_flight} < stage_free;

  // PACING
  // A request was taken at the last edge while rdo_valid is high: the next
  // one waits one more cycle, two more while staging holds frames.
  assign ready_next = !accept
                    & (stage_empty | !rdo_valid)
                    & room
                    & eng_ready
                    & !mbist_hold;

  always_ff @(posedge clk) begin
    if (rst) begin
      req_ready_q <= 1'b0;
    end else begin
      req_ready_q <= ready_next;
    end
  end

endmodule
