// Five-bank circular sample store with a fixed-priority arbiter.
module sample_buffer
  import harwich_sfn_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // INGEST, WRITE ONLY
  input  logic        in_req,
  input  logic [11:0] in_addr,
  input  logic [1:0]  in_mask,
  input  logic [47:0] in_wdata,
  output logic        in_gnt,

  // TAIL CANCELLER
  input  logic        tc_req,
  input  logic        tc_we,
  input  logic [11:0] tc_addr,
  input  logic [1:0]  tc_mask,
  input  logic [47:0] tc_wdata,
  output logic        tc_gnt,
  output logic        tc_rvalid,

  // FFT LINK
  input  logic        fl_req,
  input  logic [11:0] fl_addr,
  output logic        fl_gnt,
  output logic        fl_rvalid,

  // CORRELATOR
  input  logic        cb_req,
  input  logic [11:0] cb_addr,
  output logic        cb_gnt,
  output logic        cb_rvalid,

  output logic [47:0] rd_data
);

  localparam int BANKS = 5;

  logic             any_req;
  logic [11:0]      sel_addr;
  logic             sel_we;
  logic [BANKS-1:0] sel_bank;

  logic [BANKS-1:0] req_men;
  logic             req_we;
  logic [8:0]       req_row;
  logic [1:0]       req_mask;
  logic [47:0]      req_wdata;
  logic             req_clk;

  logic [BANKS-1:0] bank_read [3];  // one-hot bank of a read, per stage
  logic [2:0]       tc_read;        // per stage
  logic [2:0]       fl_read;
  logic [2:0]       cb_read;

  logic [63:0]      bank_dout [BANKS];
  logic [47:0]      read_mux;
  logic             read_clk;

  // ARBITER
  assign in_gnt = in_req;
  assign tc_gnt = tc_req && !in_req;
  assign fl_gnt = fl_req && !in_req && !tc_req;
  assign cb_gnt = cb_req && !in_req && !tc_req && !fl_req;

  assign any_req = in_req || tc_req || fl_req || cb_req;

  always_comb begin
    if (in_req)
      sel_addr = in_addr;
    else if (tc_req)
      sel_addr = tc_addr;
    else if (fl_req)
      sel_addr = fl_addr;
    else
      sel_addr = cb_addr;
  end

  assign sel_we = in_req || (tc_req && tc_we);

  always_comb begin
    for (int b = 0; b < BANKS; b++)
      sel_bank[b] = any_req && (sel_addr[11:9] == 3'(b));
  end

  // REQUEST REGISTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      req_men <= '0;
    else
      req_men <= sel_bank;
  end

  clock_gate u_req_gate (
    .clk     (clk),
    .en      (any_req),
    .scan_en (scan_en),
    .gclk    (req_clk)
  );

  always_ff @(posedge req_clk) begin
    req_we    <= sel_we;
    req_row   <= sel_addr[8:0];
    req_mask  <= in_req ? in_mask : tc_mask;
    req_wdata <= in_req ? in_wdata : tc_wdata;
  end

  // BANKS
  sram_512x64 u_sb0 (
    .clk  (clk),
    .men  (req_men[0]),
    .wen  (req_we),
    .ren  (!req_we),
    .addr (req_row),
    .din  ({16'd0, req_wdata}),
    .bm   ({16'd0, {24{req_mask[1]}}, {24{req_mask[0]}}}),
    .dout (bank_dout[0])
  );

  sram_512x64 u_sb1 (
    .clk  (clk),
    .men  (req_men[1]),
    .wen  (req_we),
    .ren  (!req_we),
    .addr (req_row),
    .din  ({16'd0, req_wdata}),
    .bm   ({16'd0, {24{req_mask[1]}}, {24{req_mask[0]}}}),
    .dout (bank_dout[1])
  );

  sram_512x64 u_sb2 (
    .clk  (clk),
    .men  (req_men[2]),
    .wen  (req_we),
    .ren  (!req_we),
    .addr (req_row),
    .din  ({16'd0, req_wdata}),
    .bm   ({16'd0, {24{req_mask[1]}}, {24{req_mask[0]}}}),
    .dout (bank_dout[2])
  );

  sram_512x64 u_sb3 (
    .clk  (clk),
    .men  (req_men[3]),
    .wen  (req_we),
    .ren  (!req_we),
    .addr (req_row),
    .din  ({16'd0, req_wdata}),
    .bm   ({16'd0, {24{req_mask[1]}}, {24{req_mask[0]}}}),
    .dout (bank_dout[3])
  );

  sram_512x64 u_sb4 (
    .clk  (clk),
    .men  (req_men[4]),
    .wen  (req_we),
    .ren  (!req_we),
    .addr (req_row),
    .din  ({16'd0, req_wdata}),
    .bm   ({16'd0, {24{req_mask[1]}}, {24{req_mask[0]}}}),
    .dout (bank_dout[4])
  );

  // READ TRACKING
  // A read granted in cycle G is at the macro pins in G+1, in the wrapper's register in G+3 and
  // in rd_data in G+4.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < 3; s++)
        bank_read[s] <= '0;
      tc_read <= '0;
      fl_read <= '0;
      cb_read <= '0;
    end else begin
      bank_read[0] <= sel_we ? '0 : sel_bank;
      bank_read[1] <= bank_read[0];
      bank_read[2] <= bank_read[1];
      tc_read      <= {tc_read[1:0], tc_gnt && !tc_we};
      fl_read      <= {fl_read[1:0], fl_gnt};
      cb_read      <= {cb_read[1:0], cb_gnt};
    end
  end

  always_comb begin
    read_mux = '0;
    for (int b = 0; b < BANKS; b++)
      read_mux = read_mux | (bank_dout[b][47:0] & {48{bank_read[2][b]}});
  end

  clock_gate u_read_gate (
    .clk     (clk),
    .en      (|bank_read[2]),
    .scan_en (scan_en),
    .gclk    (read_clk)
  );

  always_ff @(posedge read_clk)
    rd_data <= read_mux;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tc_rvalid <= 1'b0;
      fl_rvalid <= 1'b0;
      cb_rvalid <= 1'b0;
    end else begin
      tc_rvalid <= tc_read[2];
      fl_rvalid <= fl_read[2];
      cb_rvalid <= cb_read[2];
    end
  end

endmodule
