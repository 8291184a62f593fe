// AHB-Lite master of the top bench, one transfer at a time.
module tb_ahb_master (
  input  logic        hclk,
  output logic        hsel,
  output logic [11:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [31:0] hwdata,
  input  logic [31:0] hrdata,
  input  logic        hreadyout,
  input  logic        hresp
);
  timeunit 1ns;
  timeprecision 1ps;

  localparam real PERIOD      = 2.0;
  localparam real DRIVE_DELAY = 0.2;   // after the rising edge
  localparam real SAMPLE_LEAD = 0.1;   // before the rising edge

  localparam logic [1:0] TRANS_IDLE   = 2'b00;
  localparam logic [1:0] TRANS_NONSEQ = 2'b10;

  // RESULT OF THE LAST TRANSFER
  logic [31:0] last_rdata  = '0;
  bit          last_error  = 1'b0;
  int          last_waits  = 0;        // wait states with hresp low
  string       last_fault  = "";       // protocol fault, empty when none
  real         last_start  = 0.0;      // address phase driven
  real         last_end    = 0.0;      // data phase sampled complete

  initial begin
    hsel   = 1'b0;
    haddr  = '0;
    htrans = TRANS_IDLE;
    hwrite = 1'b0;
    hsize  = 3'd2;
    hwdata = '0;
  end

  task automatic to_sample();
    #(PERIOD - DRIVE_DELAY - SAMPLE_LEAD);
  endtask

  task automatic to_drive();
    @(posedge hclk);
    #(DRIVE_DELAY);
  endtask

  // The caller may start on any edge; the address phase is driven after the next rising edge.
  task automatic transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                          input logic [2:0] size, input int max_waits);
    bit error_first;
    int cycles;

    last_fault = "";
    last_waits = 0;
    last_error = 1'b0;
    last_rdata = '0;

    // ADDRESS PHASE
    to_drive();
    last_start = $realtime;
    hsel   = 1'b1;
    haddr  = address;
    htrans = TRANS_NONSEQ;
    hwrite = write;
    hsize  = size;
    cycles = 0;
    forever begin
      to_sample();
      if (hreadyout === 1'b1) break;
      if (hreadyout !== 1'b0) last_fault = "hreadyout unknown in the address phase";
      cycles++;
      if (cycles > max_waits) begin
        last_fault = "address phase never taken";
        hsel   = 1'b0;
        htrans = TRANS_IDLE;
        return;
      end
      to_drive();
    end

    // DATA PHASE
    to_drive();
    hsel   = 1'b0;
    htrans = TRANS_IDLE;
    hwrite = 1'b0;
    if (write) hwdata = data;
    error_first = 1'b0;
    forever begin
      to_sample();
      if (hreadyout !== 1'b0 && hreadyout !== 1'b1) begin
        last_fault = "hreadyout unknown in the data phase";
        break;
      end
      if (hreadyout === 1'b1) begin
        if (hresp === 1'b1 && !error_first) last_fault = "ERROR without its first cycle";
        if (hresp === 1'b0 && error_first) last_fault = "ERROR first cycle ended as OKAY";
        if (hresp !== 1'b0 && hresp !== 1'b1) last_fault = "hresp unknown";
        last_error = (hresp === 1'b1);
        last_rdata = hrdata;
        break;
      end
      if (error_first) begin
        last_fault = "ERROR response longer than two cycles";
        break;
      end
      if (hresp === 1'b1) begin
        error_first = 1'b1;
      end else begin
        last_waits++;
      end
      if (last_waits > max_waits) begin
        last_fault = "no response";
        break;
      end
      to_drive();
    end
    last_end = $realtime;
  endtask

endmodule
