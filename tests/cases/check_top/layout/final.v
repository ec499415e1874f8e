module nat_top (clk,
    d,
    q);
 input clk;
 input d;
 output q;

 wire n0;
 wire n1;

 DFFHQNx1_ASAP7_75t_L u_in (.CLK(clk),
    .D(d),
    .QN(n0));
 nat_slice \g_slice[0].u_slice  (.clk(clk),
    .d(n0),
    .q(n1));
 nat_slice \g_slice[1].u_slice  (.clk(clk),
    .d(n1),
    .q(q));
endmodule
