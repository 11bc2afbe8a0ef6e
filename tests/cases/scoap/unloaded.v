module spares_unloaded (clk, rst_n, scan_en, scan_mode, din, dout, scan_in, scan_out);
 input clk;
 input rst_n;
 input scan_en;
 input scan_mode;
 input din;
 output dout;
 input [0:0] scan_in;
 output [0:0] scan_out;

 wire q1;
 wire q2;
 wire q3;
 wire q4;
 wire n1;
 wire x1;
 wire mem_q;
 wire [1:0] mem_dout;
 wire spare_001_low;
 wire spare_001_high;
 wire spare_001_q;

 sg13g2_sdfrbpq_1 data_reg (.CLK(clk),
    .RESET_B(rst_n),
    .D(din),
    .SCE(scan_en),
    .SCD(scan_in[0]),
    .Q(q1));
 sg13g2_nand2_1 spare_000_nand (.A(q1),
    .B(din),
    .Y(n1));
 sg13g2_sdfrbpq_1 spare_000_ff (.CLK(clk),
    .RESET_B(rst_n),
    .D(n1),
    .SCE(scan_en),
    .SCD(q1),
    .Q(q2));
 sg13g2_buf_1 out_buf (.A(q2),
    .X(dout));
 sg13g2_tielo spare_001_tie_lo (.L_LO(spare_001_low));
 sg13g2_tiehi spare_001_tie_hi (.L_HI(spare_001_high));
 sg13g2_inv_1 spare_001_inv (.A(spare_001_low));
 sg13g2_sdfrbpq_1 spare_001_ff (.CLK(clk),
    .RESET_B(spare_001_high),
    .D(spare_001_low),
    .SCE(scan_en),
    .SCD(q2),
    .Q(spare_001_q));
 sg13g2_dlygate4sd3_1 hold_delay (.A(spare_001_q),
    .X(q3));
 RM_IHPSG13_1P_256x32_c2_bm_bist memory (.A_CLK(clk),
    .A_DIN({q1, q2}),
    .A_DOUT(mem_dout));
 sg13g2_xor2_1 spare_002_xor (.A(q1),
    .B(din),
    .X(x1));
 sg13g2_sdfrbpq_1 memory_reg (.CLK(clk),
    .RESET_B(rst_n),
    .D(mem_dout[0]),
    .SCE(scan_en),
    .SCD(q3),
    .Q(q4));
 sg13g2_and2_1 scan_out_gate_0 (.A(q4),
    .B(scan_mode),
    .X(scan_out[0]));
endmodule
