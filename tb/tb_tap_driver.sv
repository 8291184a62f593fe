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
