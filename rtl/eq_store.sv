// Channel response store: H of 3,780 subcarriers, two per word.
module eq_store (
  input  logic        clk,
  input  logic        rst_n,

  // WRITE PORT (FFT LINK)
  input  logic        wr_req,
  input  logic [10:0] wr_addr,
  input  logic [1:0]  wr_mask,
  input  logic [63:0] wr_data,
  output logic        wr_gnt,

  // READ PORT (EQUALIZER)
  input  logic        rd_req,
  input  logic [10:0] rd_addr,
  output logic        rd_gnt,
  output logic        rd_valid,
  output logic [63:0] rd_data
);

  localparam int BANKS = 4;

  // ARBITER
  assign wr_gnt = wr_req;
  assign rd_gnt = rd_req && !wr_req;

  logic [10:0] grant_addr;
  assign grant_addr = wr_req ? wr_addr : rd_addr;

  // REQUEST REGISTER
  logic [BANKS-1:0] bank_enable;    // one-hot, per macro
  logic             write_enable;
  logic             read_enable;
  logic [8:0]       row;
  logic [1:0]       mask;
  logic [63:0]      write_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_enable <= '0;
      write_enable <= 1'b0;
      read_enable <= 1'b0;
    end else begin
      for (int b = 0; b < BANKS; b++)
        bank_enable[b] <= (wr_req || rd_req) && grant_addr[10:9] == b[1:0];
      write_enable <= wr_req;
      read_enable <= rd_gnt;
    end
  end

  always_ff @(posedge clk) begin
    row <= grant_addr[8:0];
    mask <= wr_mask;
    write_data <= wr_data;
  end

  // MACROS
  logic [BANKS-1:0][63:0] bank_dout;
  logic [63:0]            bit_mask;
  assign bit_mask = {{32{mask[1]}}, {32{mask[0]}}};

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    sram_512x64 u_sram (
      .clk  (clk),
      .men  (bank_enable[b]),
      .wen  (write_enable),
      .ren  (read_enable),
      .addr (row),
      .din  (write_data),
      .bm   (bit_mask),
      .dout (bank_dout[b])
    );
  end

  // READ RETURN
  // The bank select follows the read through the macro's two cycles, one-hot, so an idle cycle
  // returns zero data.
  logic [BANKS-1:0] read_bank_1;
  logic [BANKS-1:0] read_bank_2;
  logic [63:0]      bank_mux;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_bank_1 <= '0;
      read_bank_2 <= '0;
      rd_valid <= 1'b0;
    end else begin
      read_bank_1 <= read_enable ? bank_enable : '0;
      read_bank_2 <= read_bank_1;
      rd_valid <= |read_bank_2;
    end
  end

  always_comb begin
    bank_mux = '0;
    for (int b = 0; b < BANKS; b++)
      bank_mux = bank_mux | (bank_dout[b] & {64{read_bank_2[b]}});
  end

  always_ff @(posedge clk)
    rd_data <= bank_mux;

endmodule
