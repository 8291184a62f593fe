module fault_branch (clk,
    tck,
    scan_en,
    a,
    b,
    y,
    scan_in,
    scan_out);
 input clk;
 input tck;
 input scan_en;
 input a;
 input b;
 output y;
 input [0:0] scan_in;
 output [0:0] scan_out;

 wire split;
 wire d0;
 wire d1;
 wire low;
 wire q0;
 wire q1;

 BUFx2_ASAP7_75t_R u_drive (.A(a),
    .Y(split));
 BUFx2_ASAP7_75t_R u_load0 (.A(split),
    .Y(d0));
 AND2x2_ASAP7_75t_R u_load1 (.A(split),
    .B(low),
    .Y(d1));
 TIELOx1_ASAP7_75t_R u_tie (.L(low));
 SDFHx1_ASAP7_75t_R u_f0 (.CLK(clk),
    .D(d0),
    .QN(q0),
    .SE(scan_en),
    .SI(scan_in[0]));
 SDFHx1_ASAP7_75t_R u_f1 (.CLK(clk),
    .D(d1),
    .QN(q1),
    .SE(scan_en),
    .SI(q0));
 AND2x2_ASAP7_75t_R u_scan_out (.A(q1),
    .B(scan_en),
    .Y(scan_out[0]));
 BUFx2_ASAP7_75t_R u_out (.A(b),
    .Y(y));
endmodule
