module reference (a, b, c, d, clk, reset_n, y, z, q);
 input a;
 input b;
 input c;
 input d;
 input clk;
 input reset_n;
 output y;
 output z;
 output q;

 sg13g2_and3_1 gate_and (.A(a),
    .B(b),
    .C(c),
    .X(y));
 sg13g2_xor2_1 gate_xor (.A(a),
    .B(b),
    .X(z));
 sg13g2_dfrbpq_1 flop (.CLK(clk),
    .RESET_B(reset_n),
    .D(d),
    .Q(q));
endmodule
