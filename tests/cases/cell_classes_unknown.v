// One synthesized gate; the layout beside it adds a buffer of no known class
module cell_classes_unknown (a, b, y);
 input a;
 input b;
 output y;

 NAND2xp33_ASAP7_75t_R _1_ (.A(a),
    .B(b),
    .Y(y));
endmodule
