// Four SLVT cells out of ten, above the limit of 32%
module slvt_heavy (a, b, clk, y);
 input a;
 input b;
 input clk;
 output y;

 wire n1;
 wire n2;
 wire n3;
 wire n4;
 wire n5;
 wire n6;
 wire n7;
 wire n8;
 wire n9;

 NAND2xp33_ASAP7_75t_SL g1 (.A(a),
    .B(b),
    .Y(n1));
 NOR2xp33_ASAP7_75t_SL g2 (.A(n1),
    .B(b),
    .Y(n2));
 INVx1_ASAP7_75t_SL g3 (.A(n2),
    .Y(n3));
 BUFx2_ASAP7_75t_SL g4 (.A(n3),
    .Y(n4));
 INVx1_ASAP7_75t_R g5 (.A(n4),
    .Y(n5));
 INVx1_ASAP7_75t_R g6 (.A(n5),
    .Y(n6));
 AND2x2_ASAP7_75t_R g7 (.A(n6),
    .B(a),
    .Y(n7));
 OR2x2_ASAP7_75t_L g8 (.A(n7),
    .B(b),
    .Y(n8));
 INVx1_ASAP7_75t_L g9 (.A(n8),
    .Y(n9));
 DFFHQNx1_ASAP7_75t_R r1 (.CLK(clk),
    .D(n9),
    .QN(y));
endmodule
