`timescale 1ns/1ps

module scan_shift_tb;

  localparam int      CHAINS     = 8;
  localparam int      EXTRA_BITS = 64;      // compared on every chain once it is full
  localparam int      MAX_CYCLES = 16384;
  localparam realtime HALF       = 40ns / 2;

  // DEVICE
  logic        clk = 1'b0;
  logic        ahb_hclk = 1'b0;
  logic        rst_n = 1'b1;
  logic        ahb_hresetn = 1'b1;
  logic        scan_en = 1'b1;
  logic        scan_mode = 1'b1;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;
  logic        fe_ready;
  logic        fft_out_valid;
  logic [31:0] fft_out_data;
  logic        fft_out_last;
  logic        fft_in_ready;
  logic        dm_valid;
  logic [31:0] dm_data;
  logic        dm_last;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic        ahb_irq;

  harwich_sfn dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .fe_valid      (1'b0),
    .fe_ready      (fe_ready),
    .fe_data       (24'd0),
    .fe_sof        (1'b0),
    .fft_out_valid (fft_out_valid),
    .fft_out_ready (1'b0),
    .fft_out_data  (fft_out_data),
    .fft_out_last  (fft_out_last),
    .fft_in_valid  (1'b0),
    .fft_in_ready  (fft_in_ready),
    .fft_in_data   (32'd0),
    .fft_in_last   (1'b0),
    .dm_valid      (dm_valid),
    .dm_ready      (1'b0),
    .dm_data       (dm_data),
    .dm_last       (dm_last),
    .ahb_hclk      (ahb_hclk),
    .ahb_hresetn   (ahb_hresetn),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (12'd0),
    .ahb_htrans    (2'b00),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'b010),
    .ahb_hwdata    (32'd0),
    .ahb_hready    (1'b1),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_irq       (ahb_irq),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // CHAIN LENGTHS
  int   length [CHAINS];
  int   invert [CHAINS];
  int   cycles;
  logic [CHAINS-1:0] sent [MAX_CYCLES];
  int   compared [CHAINS];
  int   mismatches [CHAINS];
  int   first_mismatch [CHAINS];
  int   seed = 1;
  int   value;
  logic expected;
  bit   failed;

  initial begin
    cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), value) || value < 1) begin
        $display("SCAN SHIFT FAIL: no length for chain %0d", chain);
        $fatal(1, "plusargs");
      end
      length[chain] = value;
      if (!$value$plusargs($sformatf("invert%0d=%%d", chain), value)) begin
        $display("SCAN SHIFT FAIL: no inversion for chain %0d", chain);
        $fatal(1, "plusargs");
      end
      invert[chain] = value;
      if (length[chain] + EXTRA_BITS > cycles)
        cycles = length[chain] + EXTRA_BITS;
      compared[chain] = 0;
      mismatches[chain] = 0;
      first_mismatch[chain] = -1;
    end
    if (cycles > MAX_CYCLES) begin
      $display("SCAN SHIFT FAIL: %0d cycles exceed the bench's %0d", cycles, MAX_CYCLES);
      $fatal(1, "length");
    end

    // Both clocks stay low until the clock gates' latches are open in shift.
    #(4 * HALF);

    // SHIFT
    // scan_out is read after m rising edges and holds bit m - length of the pattern from then on.
    for (int m = 0; m <= cycles; m++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (m >= length[chain]) begin
          expected = sent[m - length[chain]][chain] ^ (invert[chain] != 0);
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
            if (first_mismatch[chain] < 0)
              first_mismatch[chain] = m;
          end
        end
      end
      if (m < cycles) begin
        sent[m] = CHAINS'($random(seed));
        scan_in = sent[m];
        #(HALF);
        clk = 1'b1;
        ahb_hclk = 1'b1;
        #(HALF);
        clk = 1'b0;
        ahb_hclk = 1'b0;
      end
    end

    // REPORT
    failed = 1'b0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (mismatches[chain] == 0 && compared[chain] > EXTRA_BITS)
        $display("SCAN CHAIN %0d length %0d: %0d bits compared ok", chain, length[chain], compared[chain]);
      else begin
        failed = 1'b1;
        $display("SCAN CHAIN %0d length %0d: %0d bits compared, %0d wrong, first after %0d edges", chain,
                 length[chain], compared[chain], mismatches[chain], first_mismatch[chain]);
      end
    end
    if (failed) begin
      $display("SCAN SHIFT FAIL");
      $fatal(1, "mismatch");
    end
    $display("SCAN SHIFT PASS: %0d shift cycles at 40 ns", cycles);
    $finish;
  end

endmodule

// DELAYED SCAN FLOPS
// The kit's models with a clock-to-Q delay, so that no flop sees its neighbour's new bit in the same time step.
module sg13g2_sdfrbpq_1_qdelay (
  output wire Q,
  input  wire CLK,
  input  wire D,
  input  wire RESET_B,
  input  wire SCD,
  input  wire SCE
);

  wire q_cell;

  sg13g2_sdfrbpq_1 u_cell (.Q(q_cell), .CLK(CLK), .D(D), .RESET_B(RESET_B), .SCD(SCD), .SCE(SCE));

  assign #0.1 Q = q_cell;

endmodule

module sg13g2_sdfrbpq_2_qdelay (
  output wire Q,
  input  wire CLK,
  input  wire D,
  input  wire RESET_B,
  input  wire SCD,
  input  wire SCE
);

  wire q_cell;

  sg13g2_sdfrbpq_2 u_cell (.Q(q_cell), .CLK(CLK), .D(D), .RESET_B(RESET_B), .SCD(SCD), .SCE(SCE));

  assign #0.1 Q = q_cell;

endmodule

module sg13g2_sdfrbp_1_qdelay (
  output wire Q,
  output wire Q_N,
  input  wire CLK,
  input  wire D,
  input  wire RESET_B,
  input  wire SCD,
  input  wire SCE
);

  wire q_cell;
  wire q_n_cell;

  sg13g2_sdfrbp_1 u_cell (.Q(q_cell), .Q_N(q_n_cell), .CLK(CLK), .D(D), .RESET_B(RESET_B), .SCD(SCD), .SCE(SCE));

  assign #0.1 Q = q_cell;
  assign #0.1 Q_N = q_n_cell;

endmodule

module sg13g2_sdfrbp_2_qdelay (
  output wire Q,
  output wire Q_N,
  input  wire CLK,
  input  wire D,
  input  wire RESET_B,
  input  wire SCD,
  input  wire SCE
);

  wire q_cell;
  wire q_n_cell;

  sg13g2_sdfrbp_2 u_cell (.Q(q_cell), .Q_N(q_n_cell), .CLK(CLK), .D(D), .RESET_B(RESET_B), .SCD(SCD), .SCE(SCE));

  assign #0.1 Q = q_cell;
  assign #0.1 Q_N = q_n_cell;

endmodule
