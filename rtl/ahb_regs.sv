// AHB-Lite register file in the hclk domain.
module ahb_regs (
  input  logic        ahb_hclk,
  input  logic        ahb_hresetn,

  // AHB-LITE SLAVE
  input  logic        ahb_hsel,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] ahb_haddr,    // [1:0] ignored
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,    // every access acts as a word access
  input  logic [31:0] ahb_hwdata,   // [31:16] has no writable bit
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_irq,

  // CONFIGURATION AND STATUS, HCLK SIDE OF THE BRIDGE
  output logic        cfg_tx2_neg,
  output logic        cfg_one_iter,
  output logic [15:0] cfg_floor,
  output logic [4:0]  cfg_csi_shift,
  output logic        cfg_write,    // pulse: a configuration register was written
  input  logic [17:0] status,
  output logic        status_clear  // pulse: STATUS was written
);

  localparam logic [31:0] ID_VALUE = 32'h4853_4631;

  localparam int REG_ID     = 0;
  localparam int REG_CTRL   = 1;
  localparam int REG_FLOOR  = 2;
  localparam int REG_CSI    = 3;
  localparam int REG_STATUS = 4;
  localparam int REG_IRQ_EN = 5;

  assign ahb_hreadyout = 1'b1;
  assign ahb_hresp     = 1'b0;

  // ADDRESS PHASE
  logic       take;
  logic [5:0] hit;

  assign take = ahb_hsel && ahb_htrans[1] && ahb_hready;

  always_comb begin
    hit = '0;
    if (ahb_haddr[11:5] == 7'd0 && ahb_haddr[4:2] <= 3'd5)
      hit[ahb_haddr[4:2]] = 1'b1;
  end

  // DATA PHASE OF A WRITE
  logic [5:0] write_hit;

  always_ff @(posedge ahb_hclk or negedge ahb_hresetn) begin
    if (!ahb_hresetn)
      write_hit <= '0;
    else
      write_hit <= (take && ahb_hwrite) ? hit : 6'd0;
  end

  assign cfg_write    = write_hit[REG_CTRL] || write_hit[REG_FLOOR] || write_hit[REG_CSI];
  assign status_clear = write_hit[REG_STATUS];

  // REGISTERS
  logic [1:0] irq_en;

  always_ff @(posedge ahb_hclk or negedge ahb_hresetn) begin
    if (!ahb_hresetn) begin
      cfg_tx2_neg   <= 1'b0;
      cfg_one_iter  <= 1'b0;
      cfg_floor     <= 16'h0010;
      cfg_csi_shift <= 5'h0c;
      irq_en        <= 2'b00;
    end else begin
      if (write_hit[REG_CTRL]) begin
        cfg_tx2_neg  <= ahb_hwdata[0];
        cfg_one_iter <= ahb_hwdata[1];
      end
      if (write_hit[REG_FLOOR])
        cfg_floor <= ahb_hwdata[15:0];
      if (write_hit[REG_CSI])
        cfg_csi_shift <= ahb_hwdata[4:0];
      if (write_hit[REG_IRQ_EN])
        irq_en <= ahb_hwdata[1:0];
    end
  end

  // READ DATA
  // A read in the data phase of a write to the same register returns the value after that write, so the
  // written fields are taken from ahb_hwdata and a STATUS read sees the clear.
  logic [1:0]  read_ctrl;
  logic [15:0] read_floor;
  logic [4:0]  read_csi;
  logic [1:0]  read_irq_en;
  logic [17:0] read_status;
  logic [31:0] read_value;

  assign read_ctrl   = write_hit[REG_CTRL] ? ahb_hwdata[1:0] : {cfg_one_iter, cfg_tx2_neg};
  assign read_floor  = write_hit[REG_FLOOR] ? ahb_hwdata[15:0] : cfg_floor;
  assign read_csi    = write_hit[REG_CSI] ? ahb_hwdata[4:0] : cfg_csi_shift;
  assign read_irq_en = write_hit[REG_IRQ_EN] ? ahb_hwdata[1:0] : irq_en;
  assign read_status = write_hit[REG_STATUS] ? {2'b00, status[15:0]} : status;

  always_comb begin
    read_value = '0;
    if (hit[REG_ID])
      read_value = ID_VALUE;
    if (hit[REG_CTRL])
      read_value[1:0] = read_ctrl;
    if (hit[REG_FLOOR])
      read_value[15:0] = read_floor;
    if (hit[REG_CSI])
      read_value[4:0] = read_csi;
    if (hit[REG_STATUS])
      read_value[17:0] = read_status;
    if (hit[REG_IRQ_EN])
      read_value[1:0] = read_irq_en;
  end

  // Bit 18 (FLOOR_SEEN) is its own kept flop, loaded with zero on every read, so that a metal change can
  // drive its data input.
  logic        load_read;
  logic [31:19] read_high;
  logic [17:0]  read_low;
  (* keep *) logic floor_seen_read;

  assign load_read = take && !ahb_hwrite;

  always_ff @(posedge ahb_hclk or negedge ahb_hresetn) begin
    if (!ahb_hresetn) begin
      read_high <= '0;
      read_low  <= '0;
    end else if (load_read) begin
      read_high <= read_value[31:19];
      read_low  <= read_value[17:0];
    end
  end

  (* keep *)
  always_ff @(posedge ahb_hclk or negedge ahb_hresetn) begin
    if (!ahb_hresetn)
      floor_seen_read <= 1'b0;
    else if (load_read)
      floor_seen_read <= read_value[18];
  end

  assign ahb_hrdata = {read_high, floor_seen_read, read_low};

  // INTERRUPT
  always_ff @(posedge ahb_hclk or negedge ahb_hresetn) begin
    if (!ahb_hresetn)
      ahb_irq <= 1'b0;
    else
      ahb_irq <= (status[16] && irq_en[0]) || (status[17] && irq_en[1]);
  end

endmodule
