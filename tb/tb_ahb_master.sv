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
    run(write, address, data, size, max_waits, last_rdata, last_error, last_waits, last_fault,
        last_start, last_end);
  endtask

  // As transfer, with the result in the caller's variables. A transfer run this way may drive its
  // address phase while another is still in its data phase, as a pipelined manager does.
  task automatic overlapped(input bit write, input logic [11:0] address, input logic [31:0] data,
                            input int max_waits, output logic [31:0] rdata, output bit error,
                            output int waits, output string fault);
    real start;
    real finish;
    run(write, address, data, 3'd2, max_waits, rdata, error, waits, fault, start, finish);
  endtask

  task automatic run(input bit write, input logic [11:0] address, input logic [31:0] data,
                     input logic [2:0] size, input int max_waits, output logic [31:0] rdata,
                     output bit error, output int waits, output string fault, output real start,
                     output real finish);
    bit error_first;
    int cycles;

    fault = "";
    waits = 0;
    error = 1'b0;
    rdata = '0;
    finish = $realtime;

    // ADDRESS PHASE
    to_drive();
    start = $realtime;
    hsel   = 1'b1;
    haddr  = address;
    htrans = TRANS_NONSEQ;
    hwrite = write;
    hsize  = size;
    cycles = 0;
    forever begin
      to_sample();
      if (hreadyout === 1'b1) break;
      if (hreadyout !== 1'b0) fault = "hreadyout unknown in the address phase";
      cycles++;
      if (cycles > max_waits) begin
        fault = "address phase never taken";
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
        fault = "hreadyout unknown in the data phase";
        break;
      end
      if (hreadyout === 1'b1) begin
        if (hresp === 1'b1 && !error_first) fault = "ERROR without its first cycle";
        if (hresp === 1'b0 && error_first) fault = "ERROR first cycle ended as OKAY";
        if (hresp !== 1'b0 && hresp !== 1'b1) fault = "hresp unknown";
        error = (hresp === 1'b1);
        rdata = hrdata;
        break;
      end
      if (error_first) begin
        fault = "ERROR response longer than two cycles";
        break;
      end
      if (hresp === 1'b1) begin
        error_first = 1'b1;
      end else begin
        waits++;
      end
      if (waits > max_waits) begin
        fault = "no response";
        break;
      end
      to_drive();
    end
    finish = $realtime;
  endtask

  // READS ON EVERY CYCLE
  // Reads of one address back to back while poll_on is set, each address phase in the data phase
  // of the read before. Each read's data is queued as it ends. A wait state or an ERROR ends the
  // polling with a fault.
  bit          poll_on = 1'b0;
  bit          poll_running = 1'b0;
  logic [31:0] poll_data [$];
  string       poll_fault = "";

  task automatic poll(input logic [11:0] address);
    bit open;
    poll_running = 1'b1;
    poll_fault = "";
    open = 1'b0;
    to_drive();
    hsel   = 1'b1;
    haddr  = address;
    htrans = TRANS_NONSEQ;
    hwrite = 1'b0;
    hsize  = 3'd2;
    forever begin
      to_sample();
      if (hreadyout !== 1'b1 || hresp !== 1'b0) begin
        poll_fault = $sformatf("read of 0x%03h answered hreadyout %b hresp %b", address, hreadyout, hresp);
        break;
      end
      if (open) poll_data.push_back(hrdata);
      open = (htrans == TRANS_NONSEQ);
      if (!open) break;
      to_drive();
      if (!poll_on) begin
        hsel   = 1'b0;
        htrans = TRANS_IDLE;
      end
    end
    hsel   = 1'b0;
    htrans = TRANS_IDLE;
    poll_running = 1'b0;
  endtask

endmodule
