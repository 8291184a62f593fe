module case (a,
    y);
 input a;
 output y;

 wire n1;

 INVx2_ASAP7_75t_R u_inv (.A(n1),
    .Y(y));
 BUFx4_ASAP7_75t_R u_buf (.A(a),
    .Y(n1));
endmodule
