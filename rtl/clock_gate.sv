// Integrated clock gate, transparent in scan shift.
module clock_gate (
  input  logic clk,
  input  logic en,
  input  logic scan_en,
  output logic gclk
);

  sg13g2_slgcp_1 u_cell (
    .GATE (en),
    .SCE  (scan_en),
    .CLK  (clk),
    .GCLK (gclk)
  );

endmodule
