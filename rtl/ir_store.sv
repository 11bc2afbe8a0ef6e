// Impulse-response store: TX1 and TX2 estimates in two frame banks.
module ir_store (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // CORRELATOR, ONE MEMORY
  input  logic        cb_req,
  input  logic        cb_we,
  input  logic        cb_tx,        // 0: TX1, 1: TX2
  input  logic        cb_bank,
  input  logic [7:0]  cb_addr,
  input  logic [31:0] cb_wdata,
  output logic        cb_gnt,
  output logic        cb_rvalid,
  output logic [31:0] cb_rdata,

  // TAIL CANCELLER, BOTH TRANSMITTERS
  input  logic        tc_req,
  input  logic        tc_bank,
  input  logic [7:0]  tc_addr,
  output logic        tc_gnt,
  output logic        tc_rvalid,
  output logic [31:0] tc_rdata_tx1,
  output logic [31:0] tc_rdata_tx2,

  // FFT LINK, BOTH TRANSMITTERS
  input  logic        fl_req,
  input  logic        fl_bank,
  input  logic [7:0]  fl_addr,
  output logic        fl_gnt,
  output logic        fl_rvalid,
  output logic [31:0] fl_rdata_tx1,
  output logic [31:0] fl_rdata_tx2
);

  logic [1:0]  cb_hit;             // per bank
  logic [1:0]  tc_hit;
  logic [1:0]  fl_hit;
  logic [1:0]  tc_win;
  logic [1:0]  fl_win;
  logic [3:0]  sel_men;            // per memory: IR0 .. IR3
  logic [7:0]  sel_addr [2];       // per bank
  logic        any_req;

  logic [3:0]  req_men;
  logic [1:0]  req_we;
  logic [7:0]  req_addr [2];
  logic [31:0] req_wdata;
  logic        req_clk;

  logic [31:0] mem_dout [4];

  logic [2:0]  cb_read;            // per stage
  logic [2:0]  cb_read_tx;
  logic [2:0]  cb_read_bank;
  logic [2:0]  tc_read;
  logic [2:0]  tc_read_bank;
  logic [2:0]  fl_read;
  logic [2:0]  fl_read_bank;
  logic        cb_clk;
  logic        tc_clk;
  logic        fl_clk;

  // ARBITER PER BANK
  assign cb_hit[0] = cb_req && !cb_bank;
  assign cb_hit[1] = cb_req && cb_bank;
  assign tc_hit[0] = tc_req && !tc_bank;
  assign tc_hit[1] = tc_req && tc_bank;
  assign fl_hit[0] = fl_req && !fl_bank;
  assign fl_hit[1] = fl_req && fl_bank;

  assign tc_win = tc_hit & ~cb_hit;
  assign fl_win = fl_hit & ~cb_hit & ~tc_hit;

  assign cb_gnt = cb_req;
  assign tc_gnt = |tc_win;
  assign fl_gnt = |fl_win;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      sel_men[b]     = cb_hit[b] ? !cb_tx : (tc_win[b] || fl_win[b]);
      sel_men[2 + b] = cb_hit[b] ? cb_tx : (tc_win[b] || fl_win[b]);
      if (cb_hit[b])
        sel_addr[b] = cb_addr;
      else if (tc_hit[b])
        sel_addr[b] = tc_addr;
      else
        sel_addr[b] = fl_addr;
    end
  end

  assign any_req = cb_req || tc_req || fl_req;

  // REQUEST REGISTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_men <= '0;
      req_we  <= '0;
    end else begin
      req_men <= sel_men;
      req_we  <= cb_hit & {2{cb_we}};
    end
  end

  clock_gate u_req_gate (
    .clk     (clk),
    .en      (any_req),
    .scan_en (scan_en),
    .gclk    (req_clk)
  );

  always_ff @(posedge req_clk) begin
    req_addr[0] <= sel_addr[0];
    req_addr[1] <= sel_addr[1];
    req_wdata   <= cb_wdata;
  end

  // MEMORIES
  // IR0 and IR1 hold TX1 of banks 0 and 1, IR2 and IR3 hold TX2.
  sram_256x32 u_ir0 (
    .clk  (clk),
    .men  (req_men[0]),
    .wen  (req_we[0]),
    .ren  (!req_we[0]),
    .addr (req_addr[0]),
    .din  (req_wdata),
    .bm   ('1),
    .dout (mem_dout[0])
  );

  sram_256x32 u_ir1 (
    .clk  (clk),
    .men  (req_men[1]),
    .wen  (req_we[1]),
    .ren  (!req_we[1]),
    .addr (req_addr[1]),
    .din  (req_wdata),
    .bm   ('1),
    .dout (mem_dout[1])
  );

  sram_256x32 u_ir2 (
    .clk  (clk),
    .men  (req_men[2]),
    .wen  (req_we[0]),
    .ren  (!req_we[0]),
    .addr (req_addr[0]),
    .din  (req_wdata),
    .bm   ('1),
    .dout (mem_dout[2])
  );

  sram_256x32 u_ir3 (
    .clk  (clk),
    .men  (req_men[3]),
    .wen  (req_we[1]),
    .ren  (!req_we[1]),
    .addr (req_addr[1]),
    .din  (req_wdata),
    .bm   ('1),
    .dout (mem_dout[3])
  );

  // READ TRACKING
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cb_read      <= '0;
      cb_read_tx   <= '0;
      cb_read_bank <= '0;
      tc_read      <= '0;
      tc_read_bank <= '0;
      fl_read      <= '0;
      fl_read_bank <= '0;
    end else begin
      cb_read      <= {cb_read[1:0], cb_req && !cb_we};
      cb_read_tx   <= {cb_read_tx[1:0], cb_tx};
      cb_read_bank <= {cb_read_bank[1:0], cb_bank};
      tc_read      <= {tc_read[1:0], tc_gnt};
      tc_read_bank <= {tc_read_bank[1:0], tc_bank};
      fl_read      <= {fl_read[1:0], fl_gnt};
      fl_read_bank <= {fl_read_bank[1:0], fl_bank};
    end
  end

  // READ DATA
  clock_gate u_cb_gate (
    .clk     (clk),
    .en      (cb_read[2]),
    .scan_en (scan_en),
    .gclk    (cb_clk)
  );

  clock_gate u_tc_gate (
    .clk     (clk),
    .en      (tc_read[2]),
    .scan_en (scan_en),
    .gclk    (tc_clk)
  );

  clock_gate u_fl_gate (
    .clk     (clk),
    .en      (fl_read[2]),
    .scan_en (scan_en),
    .gclk    (fl_clk)
  );

  always_ff @(posedge cb_clk)
    cb_rdata <= mem_dout[{cb_read_tx[2], cb_read_bank[2]}];

  always_ff @(posedge tc_clk) begin
    tc_rdata_tx1 <= mem_dout[{1'b0, tc_read_bank[2]}];
    tc_rdata_tx2 <= mem_dout[{1'b1, tc_read_bank[2]}];
  end

  always_ff @(posedge fl_clk) begin
    fl_rdata_tx1 <= mem_dout[{1'b0, fl_read_bank[2]}];
    fl_rdata_tx2 <= mem_dout[{1'b1, fl_read_bank[2]}];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cb_rvalid <= 1'b0;
      tc_rvalid <= 1'b0;
      fl_rvalid <= 1'b0;
    end else begin
      cb_rvalid <= cb_read[2];
      tc_rvalid <= tc_read[2];
      fl_rvalid <= fl_read[2];
    end
  end

endmodule
