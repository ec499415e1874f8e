module nat_slice (clk,
    d,
    q);
 input clk;
 input d;
 output q;

 wire c1;
 wire c2;
 wire c3;
 wire c4;
 wire c5;
 wire c6;
 wire c7;
 wire c8;
 wire c9;
 wire c10;
 wire c11;
 wire c12;
 wire c13;
 wire c14;
 wire c15;
 wire c16;
 wire c17;
 wire c18;
 wire c19;
 wire c20;
 wire mid;

 BUFx2_ASAP7_75t_SL b1 (.A(clk),
    .Y(c1));
 BUFx2_ASAP7_75t_SL b2 (.A(c1),
    .Y(c2));
 BUFx2_ASAP7_75t_SL b3 (.A(c2),
    .Y(c3));
 BUFx2_ASAP7_75t_SL b4 (.A(c3),
    .Y(c4));
 BUFx2_ASAP7_75t_SL b5 (.A(c4),
    .Y(c5));
 BUFx2_ASAP7_75t_SL b6 (.A(c5),
    .Y(c6));
 BUFx2_ASAP7_75t_SL b7 (.A(c6),
    .Y(c7));
 BUFx2_ASAP7_75t_SL b8 (.A(c7),
    .Y(c8));
 BUFx2_ASAP7_75t_SL b9 (.A(c8),
    .Y(c9));
 BUFx2_ASAP7_75t_SL b10 (.A(c9),
    .Y(c10));
 BUFx2_ASAP7_75t_SL b11 (.A(c10),
    .Y(c11));
 BUFx2_ASAP7_75t_SL b12 (.A(c11),
    .Y(c12));
 BUFx2_ASAP7_75t_SL b13 (.A(c12),
    .Y(c13));
 BUFx2_ASAP7_75t_SL b14 (.A(c13),
    .Y(c14));
 BUFx2_ASAP7_75t_SL b15 (.A(c14),
    .Y(c15));
 BUFx2_ASAP7_75t_SL b16 (.A(c15),
    .Y(c16));
 BUFx2_ASAP7_75t_SL b17 (.A(c16),
    .Y(c17));
 BUFx2_ASAP7_75t_SL b18 (.A(c17),
    .Y(c18));
 BUFx2_ASAP7_75t_SL b19 (.A(c18),
    .Y(c19));
 BUFx2_ASAP7_75t_SL b20 (.A(c19),
    .Y(c20));
 DFFHQNx1_ASAP7_75t_L first (.CLK(clk),
    .D(d),
    .QN(mid));
 DFFHQNx1_ASAP7_75t_L last (.CLK(c20),
    .D(mid),
    .QN(q));
endmodule
