module ud_small (a, b, c, en, x, clk, scan_en, scan_in, y, q, scan_out);
 input a;
 input b;
 input c;
 input en;
 input x;
 input clk;
 input scan_en;
 input scan_in;
 output y;
 output q;
 output scan_out;

 wire ab;
 wire abc;
 wire y_qn;
 wire gclk;
 wire en_n;
 wire hold_q;
 wire hold_qn;
 wire keep;
 wire take;
 wire hold_d;
 wire spare;

 // y = ab | abc, so g_and3 is redundant: each of its inputs stuck-at-0 leaves y = ab
 AND2x2_ASAP7_75t_R g_and2 (.A(a), .B(b), .Y(ab));
 AND3x1_ASAP7_75t_R g_and3 (.A(a), .B(b), .C(c), .Y(abc));
 OR2x2_ASAP7_75t_R g_or (.A(ab), .B(abc), .Y(y));
 SDFHx1_ASAP7_75t_R r_y (.CLK(clk), .D(y), .SE(scan_en), .SI(scan_in), .QN(y_qn));
 INVx1_ASAP7_75t_R g_q (.A(y_qn), .Y(q));

 // The hold path g_keep only acts while en is low, when the clock gate holds r_hold anyway,
 // so g_keep's output stuck-at-0 is redundant in one capture frame.
 ICGx1_ASAP7_75t_R g_cg (.CLK(clk), .ENA(en), .SE(scan_en), .GCLK(gclk));
 INVx1_ASAP7_75t_R g_en_n (.A(en), .Y(en_n));
 INVx1_ASAP7_75t_R g_hold_q (.A(hold_qn), .Y(hold_q));
 AND2x2_ASAP7_75t_R g_keep (.A(en_n), .B(hold_q), .Y(keep));
 AND2x2_ASAP7_75t_R g_take (.A(en), .B(x), .Y(take));
 OR2x2_ASAP7_75t_R g_hold_d (.A(take), .B(keep), .Y(hold_d));
 SDFHx1_ASAP7_75t_R r_hold (.CLK(gclk), .D(hold_d), .SE(scan_en), .SI(y_qn), .QN(hold_qn));
 AND2x2_ASAP7_75t_R g_scan_out (.A(hold_qn), .B(scan_en), .Y(scan_out));

 // g_spare drives nothing, so none of its faults can be seen
 INVx1_ASAP7_75t_R g_spare (.A(a), .Y(spare));
endmodule
