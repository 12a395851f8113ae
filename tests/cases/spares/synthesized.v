module spares (a,
    b,
    y);
 input a;
 input b;
 output y;

 wire middle;

 sg13g2_nand2_1 _001_ (.A(a),
    .B(b),
    .Y(middle));
 sg13g2_inv_1 _002_ (.A(middle),
    .Y(y));
endmodule
