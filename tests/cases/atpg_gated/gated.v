module atpg_gated_spares ();
 wire lo;

 TIELOx1_ASAP7_75t_R spare_4_tielo (.L(lo));
 INVx1_ASAP7_75t_R spare_2_inv (.A(lo),
    .Y());
 DFFHQNx1_ASAP7_75t_R spare_3_dff (.CLK(lo),
    .D(lo),
    .QN());
endmodule

module atpg_gated (clk,
    tck,
    scan_en,
    d,
    q,
    scan_in,
    scan_out);
 input clk;
 input tck;
 input scan_en;
 input [3:0] d;
 output [1:0] q;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire se_buf;
 wire se_icg;
 wire en0;
 wire hold_qn;
 wire gclk0;
 wire gclk1;
 wire gclk2;
 wire d_g1_0;
 wire d_g1_1;
 wire d_g0_0;
 wire d_g0_1;
 wire d_g0_2;
 wire d_g2_0;
 wire d_g1_2;
 wire d_g2_1;
 wire q_g1_0;
 wire q_g1_1;
 wire q_g0_0;
 wire q_g0_1;
 wire q_g0_2;
 wire q_g2_0;
 wire q_g1_2;
 wire q_g2_1;
 wire x01;
 wire low;
 wire ab;
 wire abc;
 wire spare_lo;
 wire spare_qn;
 wire clk_root;
 wire clk_dead;
 wire d_h1;
 wire q_h1;

 // CLOCK TREE
 // u_ckbuf_root feeds the clock gates and u_ckbuf_dead, a leaf buffer whose output drives nothing,
 // as a clock tree can leave after its loads have moved: the root stays a clock net.
 BUFx4_ASAP7_75t_R u_ckbuf_root (.A(clk),
    .Y(clk_root));
 BUFx4_ASAP7_75t_R u_ckbuf_dead (.A(clk_root),
    .Y(clk_dead));

 // CLOCK GATES
 // Every SE pin is on scan_en. u_cg0's enable comes from a chain flop, u_cg1's from d[3] and
 // u_cg2's from u_hold, which the test set-up leaves unknown.
 BUFx2_ASAP7_75t_R u_se_buf (.A(scan_en),
    .Y(se_buf));
 BUFx2_ASAP7_75t_R u_se_icg (.A(se_buf),
    .Y(se_icg));
 INVx1_ASAP7_75t_R u_en0 (.A(q_g1_0),
    .Y(en0));
 DFFHQNx1_ASAP7_75t_R u_hold (.CLK(tck),
    .D(hold_qn),
    .QN(hold_qn));
 ICGx1_ASAP7_75t_R u_cg0 (.CLK(clk_root),
    .ENA(en0),
    .SE(se_icg),
    .GCLK(gclk0));
 ICGx1_ASAP7_75t_R u_cg1 (.CLK(clk_root),
    .ENA(d[3]),
    .SE(se_buf),
    .GCLK(gclk1));
 ICGx1_ASAP7_75t_R u_cg2 (.CLK(clk_root),
    .ENA(hold_qn),
    .SE(se_icg),
    .GCLK(gclk2));

 // NEXT STATE
 XOR2x1_ASAP7_75t_R u_d_g1_0 (.A(d[0]),
    .B(q_g0_1),
    .Y(d_g1_0));
 NAND2x1_ASAP7_75t_R u_d_g1_1 (.A(q_g1_0),
    .B(d[1]),
    .Y(d_g1_1));
 OR2x2_ASAP7_75t_R u_d_g0_0 (.A(q_g1_1),
    .B(q_g2_0),
    .Y(d_g0_0));
 AND2x2_ASAP7_75t_R u_d_g0_1 (.A(q_g0_0),
    .B(d[2]),
    .Y(d_g0_1));
 NOR2x1_ASAP7_75t_R u_d_g0_2 (.A(q_g1_2),
    .B(d[1]),
    .Y(d_g0_2));
 AND2x2_ASAP7_75t_R u_d_g2_0 (.A(q_g0_2),
    .B(q_g1_1),
    .Y(d_g2_0));
 OR2x2_ASAP7_75t_R u_d_g1_2 (.A(q_g2_1),
    .B(d[2]),
    .Y(d_g1_2));
 INVx1_ASAP7_75t_R u_d_g2_1 (.A(q_g2_0),
    .Y(d_g2_1));

 // CHAIN 0
 SDFHx1_ASAP7_75t_R u_g1_0 (.CLK(gclk1),
    .D(d_g1_0),
    .QN(q_g1_0),
    .SE(scan_en),
    .SI(scan_in[0]));
 SDFHx1_ASAP7_75t_R u_g1_1 (.CLK(gclk1),
    .D(d_g1_1),
    .QN(q_g1_1),
    .SE(scan_en),
    .SI(q_g1_0));
 SDFHx1_ASAP7_75t_R u_g0_0 (.CLK(gclk0),
    .D(d_g0_0),
    .QN(q_g0_0),
    .SE(scan_en),
    .SI(q_g1_1));
 SDFHx1_ASAP7_75t_R u_g0_1 (.CLK(gclk0),
    .D(d_g0_1),
    .QN(q_g0_1),
    .SE(scan_en),
    .SI(q_g0_0));
 AND2x2_ASAP7_75t_R u_scan_out0 (.A(q_g0_1),
    .B(scan_en),
    .Y(scan_out[0]));

 // CHAIN 1
 SDFHx1_ASAP7_75t_R u_g0_2 (.CLK(gclk0),
    .D(d_g0_2),
    .QN(q_g0_2),
    .SE(scan_en),
    .SI(scan_in[1]));
 SDFHx1_ASAP7_75t_R u_g2_0 (.CLK(gclk2),
    .D(d_g2_0),
    .QN(q_g2_0),
    .SE(scan_en),
    .SI(q_g0_2));
 SDFHx1_ASAP7_75t_R u_g1_2 (.CLK(gclk1),
    .D(d_g1_2),
    .QN(q_g1_2),
    .SE(scan_en),
    .SI(q_g2_0));
 SDFHx1_ASAP7_75t_R u_g2_1 (.CLK(gclk2),
    .D(d_g2_1),
    .QN(q_g2_1),
    .SE(scan_en),
    .SI(q_g1_2));
 // u_h1 holds its value in capture, its data input its own output: with its SE stuck at 0 it
 // holds in shift too, whatever it powered up to, and the flush shifts 0 and 1 past it.
 INVx1_ASAP7_75t_R u_d_h1 (.A(q_h1),
    .Y(d_h1));
 SDFHx1_ASAP7_75t_R u_h1 (.CLK(clk_root),
    .D(d_h1),
    .QN(q_h1),
    .SE(scan_en),
    .SI(q_g2_1));
 AND2x2_ASAP7_75t_R u_scan_out1 (.A(q_h1),
    .B(scan_en),
    .Y(scan_out[1]));

 // OUTPUTS
 // u_out0.B is held at 0 by u_tie, and q[1] = ab | abc leaves u_abc redundant.
 XOR2x1_ASAP7_75t_R u_x01 (.A(q_g0_1),
    .B(q_g2_1),
    .Y(x01));
 TIELOx1_ASAP7_75t_R u_tie (.L(low));
 OR2x2_ASAP7_75t_R u_out0 (.A(x01),
    .B(low),
    .Y(q[0]));
 AND2x2_ASAP7_75t_R u_ab (.A(q_g1_2),
    .B(d[3]),
    .Y(ab));
 AND3x1_ASAP7_75t_R u_abc (.A(q_g1_2),
    .B(d[3]),
    .C(d[0]),
    .Y(abc));
 OR2x2_ASAP7_75t_R u_out1 (.A(ab),
    .B(abc),
    .Y(q[1]));
 AND2x2_ASAP7_75t_R u_unused (.A(d[1]),
    .B(q_g0_2),
    .Y());

 // SPARE CELLS
 // Tied low, driving nothing and outside the chains, here and in u_part
 TIELOx1_ASAP7_75t_R u_spare_tie (.L(spare_lo));
 NAND2x1_ASAP7_75t_R spare_0_nand2 (.A(spare_lo),
    .B(spare_lo),
    .Y());
 NOR2x1_ASAP7_75t_R spare_1_nor2 (.A(spare_lo),
    .B(spare_lo));
 DFFHQNx1_ASAP7_75t_R spare_5_dff (.CLK(spare_lo),
    .D(spare_lo),
    .QN(spare_qn));
 atpg_gated_spares u_part ();
endmodule
