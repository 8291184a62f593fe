// IEEE 1149.1 driver of the top bench; every sequence starts and ends in Run-Test/Idle.
module tb_tap_driver (
  input  logic tck,
  output logic tms,
  output logic tdi,
  input  logic tdo
);
  timeunit 1ns;
  timeprecision 1ps;

  localparam real HALF_PERIOD = 10.0;
  localparam real SAMPLE_LEAD = 1.0;    // before the rising edge

  real last_update = 0.0;               // falling edge of the last Update-DR or Update-IR

  initial begin
    tms = 1'b1;
    tdi = 1'b0;
  end

  // TMS and TDI change on the falling edge, TDO is read just before the rising edge.
  task automatic step(input bit tms_value, input bit tdi_value, output logic tdo_value);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    #(HALF_PERIOD - SAMPLE_LEAD);
    tdo_value = tdo;
    @(posedge tck);
  endtask

  task automatic go(input bit tms_value);
    logic bit_out;
    step(tms_value, 1'b0, bit_out);
  endtask

  task automatic reset_by_tms();
    repeat (5) go(1'b1);
    go(1'b0);
  endtask

  // Leaves Update and returns to Run-Test/Idle, noting when the update took effect.
  task automatic leave_update();
    @(negedge tck);
    last_update = $realtime;
    tms = 1'b0;
    tdi = 1'b0;
    @(posedge tck);
  endtask

  task automatic shift_ir(input logic [3:0] instruction, output logic [3:0] captured);
    logic bit_out;
    go(1'b1);                          // Select-DR-Scan
    go(1'b1);                          // Select-IR-Scan
    go(1'b0);                          // Capture-IR
    go(1'b0);                          // Shift-IR
    for (int index = 0; index < 4; index++) begin
      step(index == 3, instruction[index], bit_out);
      captured[index] = bit_out;
    end
    go(1'b1);                          // Update-IR
    leave_update();
  endtask

  // Exit1 to Pause, one more cycle there, then Exit2, which goes on to Update or back to Shift.
  task automatic pause(input bit to_update);
    go(1'b0);                          // Pause
    go(1'b0);
    go(1'b1);                          // Exit2
    go(to_update);                     // Update, or Shift
  endtask

  // A scan that stops in Pause after stop_at bits: 0 stops before the first bit, length after
  // the last. With length 0 and stop_at -1, Capture goes through Exit1 straight to Update.
  task automatic scan_paused(input bit ir, input logic [63:0] data, input int length, input int stop_at,
                             output logic [63:0] captured);
    logic bit_out;
    captured = '0;
    go(1'b1);                          // Select-DR-Scan
    if (ir) go(1'b1);                  // Select-IR-Scan
    go(1'b0);                          // Capture
    go(stop_at == 0 || length == 0);   // Shift, or Exit1
    if (stop_at == 0) pause(length == 0);
    for (int index = 0; index < length; index++) begin
      step(index == length - 1 || index == stop_at - 1, data[index], bit_out);
      captured[index] = bit_out;
      if (index == stop_at - 1) pause(index == length - 1);
    end
    if (stop_at != length) go(1'b1);   // Update
    leave_update();
  endtask

  task automatic shift_dr(input logic [63:0] data, input int length, output logic [63:0] captured);
    logic bit_out;
    captured = '0;
    go(1'b1);                          // Select-DR-Scan
    go(1'b0);                          // Capture-DR
    go(1'b0);                          // Shift-DR
    for (int index = 0; index < length; index++) begin
      step(index == length - 1, data[index], bit_out);
      captured[index] = bit_out;
    end
    go(1'b1);                          // Update-DR
    leave_update();
  endtask

endmodule
