`timescale 1ns/1ps

module four_state_tb;

  // CLOCKS
  localparam realtime CLK_HALF  = 8.333ns / 2;
  localparam realtime HCLK_HALF = 20ns / 2;

  logic clk = 1'b0;
  logic ahb_hclk = 1'b0;

  always #(CLK_HALF) clk = !clk;
  always #(HCLK_HALF) ahb_hclk = !ahb_hclk;

  // DEVICE
  logic        rst_n;
  logic        fe_valid;
  logic        fe_ready;
  logic [23:0] fe_data;
  logic        fe_sof;
  logic        fft_out_valid;
  logic        fft_out_ready;
  logic [31:0] fft_out_data;
  logic        fft_out_last;
  logic        fft_in_valid;
  logic        fft_in_ready;
  logic [31:0] fft_in_data;
  logic        fft_in_last;
  logic        dm_valid;
  logic        dm_ready;
  logic [31:0] dm_data;
  logic        dm_last;
  logic        ahb_hresetn;
  logic        ahb_hsel;
  logic [11:0] ahb_haddr;
  logic [1:0]  ahb_htrans;
  logic        ahb_hwrite;
  logic [2:0]  ahb_hsize;
  logic [31:0] ahb_hwdata;
  logic        ahb_hready;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic        ahb_irq;
  logic        scan_en;
  logic        scan_mode;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  harwich_sfn dut (.*);

  // CONTROL OUTPUT MONITOR
  // Every change of a control output is checked once checking is on, so a glitch to X between clock edges
  // fails too.
  logic [16:0] control;
  logic        checking = 1'b0;

  assign control = {fe_ready, fft_out_valid, fft_out_last, fft_in_ready, dm_valid, dm_last,
                    ahb_hreadyout, ahb_hresp, ahb_irq, scan_out};

  always @(control or checking) begin
    if (checking && $isunknown(control)) begin
      $display("FOUR-STATE FAIL at %t: fe_ready=%b fft_out_valid=%b fft_out_last=%b fft_in_ready=%b",
               $realtime, fe_ready, fft_out_valid, fft_out_last, fft_in_ready);
      $display("  dm_valid=%b dm_last=%b ahb_hreadyout=%b ahb_hresp=%b ahb_irq=%b scan_out=%b",
               dm_valid, dm_last, ahb_hreadyout, ahb_hresp, ahb_irq, scan_out);
      $fatal(1, "control output unknown");
    end
  end

  // WATCHDOG
  initial begin
    #2ms;
    $display("FOUR-STATE FAIL: watchdog at %t", $realtime);
    $fatal(1, "watchdog");
  end

  // AHB-LITE TRANSFERS
  task automatic ahb_transfer(input logic write, input logic [11:0] address, input logic [31:0] wdata,
                              output logic [31:0] rdata);
    @(posedge ahb_hclk);
    #1ns;
    ahb_hsel   = 1'b1;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    ahb_haddr  = address;
    ahb_hsize  = 3'b010;
    @(posedge ahb_hclk);
    #1ns;
    ahb_hsel   = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hwdata = wdata;
    @(posedge ahb_hclk);
    rdata = ahb_hrdata;
  endtask

  task automatic ahb_expect(input logic [11:0] address, input logic [31:0] expected);
    logic [31:0] rdata;
    ahb_transfer(1'b0, address, 32'd0, rdata);
    if (rdata !== expected) begin
      $display("FOUR-STATE FAIL: read 0x%03h gave 0x%08h, expected 0x%08h", address, rdata, expected);
      $fatal(1, "register read");
    end
  endtask

  // FRONT-END SAMPLES
  int seed = 1;

  task automatic send_sample(input logic sof);
    @(posedge clk);
    #1ns;
    fe_valid = 1'b1;
    fe_sof   = sof;
    fe_data  = 24'($random(seed));
    do
      @(posedge clk);
    while (!fe_ready);
    #1ns;
    fe_valid = 1'b0;
    fe_sof   = 1'b0;
  endtask

  // SEQUENCE
  localparam int SAMPLES_BEFORE_SOF = 10;
  localparam int SAMPLES_AFTER_SOF  = 390;

  logic [31:0] unused_rdata;

  initial begin
    $timeformat(-9, 1, " ns", 0);

    // idle inputs
    rst_n         = 1'b1;
    ahb_hresetn   = 1'b1;
    fe_valid      = 1'b0;
    fe_data       = '0;
    fe_sof        = 1'b0;
    fft_out_ready = 1'b1;
    fft_in_valid  = 1'b0;
    fft_in_data   = '0;
    fft_in_last   = 1'b0;
    dm_ready      = 1'b1;
    ahb_hsel      = 1'b0;
    ahb_haddr     = '0;
    ahb_htrans    = 2'b00;
    ahb_hwrite    = 1'b0;
    ahb_hsize     = 3'b010;
    ahb_hwdata    = '0;
    ahb_hready    = 1'b1;
    scan_en       = 1'b0;
    scan_mode     = 1'b0;
    scan_in       = '0;

    // both resets, asserted apart from any clock edge
    #3ns;
    rst_n       = 1'b0;
    ahb_hresetn = 1'b0;
    repeat (4) @(posedge clk);
    repeat (2) @(posedge ahb_hclk);
    checking = 1'b1;

    repeat (10) @(posedge clk);
    #2ns;
    rst_n = 1'b1;
    @(posedge ahb_hclk);
    #1ns;
    ahb_hresetn = 1'b1;

    // idle
    repeat (300) @(posedge clk);

    // register write and reads
    ahb_transfer(1'b1, 12'h004, 32'h0000_0001, unused_rdata);
    ahb_expect(12'h004, 32'h0000_0001);
    ahb_expect(12'h000, 32'h4853_4631);

    // samples, dropped until the first frame start
    repeat (SAMPLES_BEFORE_SOF)
      send_sample(1'b0);
    send_sample(1'b1);
    repeat (SAMPLES_AFTER_SOF - 1)
      send_sample(1'b0);

    // idle again
    repeat (500) @(posedge clk);
    ahb_expect(12'h004, 32'h0000_0001);
    repeat (20) @(posedge ahb_hclk);

    $display("FOUR-STATE PASS at %t: %0d samples sent, control outputs known from four cycles after reset", $realtime,
             SAMPLES_BEFORE_SOF + SAMPLES_AFTER_SOF);
    $finish;
  end

endmodule
