// Four-phase request and acknowledge crossing from the AHB side to the core.
module ack_reg_xing #(
  parameter int               REQ_W     = 37,
  parameter int               RSP_W     = 33,
  parameter logic [RSP_W-1:0] RESET_RSP = '0   // answer to a request met by a core reset
) (
  // SOURCE SIDE
  input  logic             src_clk,
  input  logic             src_rst,
  input  logic             dst_rst_seen,       // destination reset, in the source domain
  input  logic             src_valid,
  input  logic [REQ_W-1:0] src_data,
  input  logic             src_abort,          // withdraw the request, no answer
  output logic             src_ready,
  output logic             src_done,
  output logic [RSP_W-1:0] src_rsp,            // valid with src_done

  // DESTINATION SIDE
  input  logic             dst_clk,
  input  logic             dst_rst,
  output logic             dst_valid,          // one-cycle pulse
  output logic [REQ_W-1:0] dst_data,
  input  logic             dst_done,
  input  logic [RSP_W-1:0] dst_rsp
);

  logic             req;
  logic             req_next;
  logic             dropped;                 // raised request whose answer goes to nobody
  logic [REQ_W-1:0] req_hold;
  logic             req_sync;
  logic             ack;
  logic [RSP_W-1:0] rsp_hold;
  logic             ack_sync;
  logic             busy;

  // SOURCE
  // req_hold and rsp_hold stay still while the opposite side samples them,
  // qualified by the synchronized req and ack.
  sync2 #(
    .W (1)
  ) u_ack_sync (
    .clk (src_clk),
    .d   (ack),
    .q   (ack_sync)
  );

  assign src_ready = !req && !ack_sync;
  assign src_done  = req && ack_sync && !dropped && !src_abort;
  assign src_rsp   = rsp_hold;

  // A source reset or a withdrawal leaves the request raised until it is acknowledged, because
  // the destination may already be acting on it. Its answer is then dropped, and the next request
  // waits for the acknowledge to fall. Only a destination reset, in which nothing is executed and
  // the acknowledge follows the request, lowers it at once.
  always_comb begin
    req_next = req;
    if (dst_rst_seen || (req && ack_sync)) begin
      req_next = 1'b0;
    end else if (src_valid && src_ready && !src_rst && !src_abort) begin
      req_next = 1'b1;
    end
  end

  always_ff @(posedge src_clk) begin
    req     <= req_next;
    dropped <= req_next && (dropped || src_rst || src_abort);
  end

  always_ff @(posedge src_clk) begin
    if (src_valid && src_ready) begin
      req_hold <= src_data;
    end
  end

  // DESTINATION
  sync2 #(
    .W (1)
  ) u_req_sync (
    .clk (dst_clk),
    .d   (req),
    .q   (req_sync)
  );

  // During a destination reset the acknowledge follows the request, so a
  // request that met the reset is answered with RESET_RSP and never executed.
  always_ff @(posedge dst_clk) begin
    if (dst_rst) begin
      ack       <= req_sync;
      busy      <= 1'b0;
      dst_valid <= 1'b0;
      rsp_hold  <= RESET_RSP;
    end else begin
      dst_valid <= req_sync && !ack && !busy;
      if (req_sync && !ack && !busy) begin
        busy <= 1'b1;
      end
      if (dst_done) begin
        busy     <= 1'b0;
        ack      <= 1'b1;
        rsp_hold <= dst_rsp;
      end else if (!req_sync && !busy) begin
        ack <= 1'b0;
      end
    end
  end

  always_ff @(posedge dst_clk) begin
    if (req_sync && !ack && !busy) begin
      dst_data <= req_hold;
    end
  end

endmodule
