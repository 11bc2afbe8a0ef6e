// DTMB dual-transmitter SFN separator and one-tap equalizer.
module harwich_sfn #(
  parameter int LANES = 24
) (
  // CORE CLOCK AND RESET
  input  logic        clk,
  input  logic        rst_n,

  // FRONT END
  input  logic        fe_valid,
  output logic        fe_ready,
  input  logic [23:0] fe_data,
  input  logic        fe_sof,

  // FFT ENGINE, OUT
  output logic        fft_out_valid,
  input  logic        fft_out_ready,
  output logic [31:0] fft_out_data,
  output logic        fft_out_last,

  // FFT ENGINE, IN
  input  logic        fft_in_valid,
  output logic        fft_in_ready,
  input  logic [31:0] fft_in_data,
  input  logic        fft_in_last,

  // DEMAPPER
  output logic        dm_valid,
  input  logic        dm_ready,
  output logic [31:0] dm_data,
  output logic        dm_last,

  // AHB-LITE
  input  logic        ahb_hclk,
  input  logic        ahb_hresetn,
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_irq,

  // SCAN
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // CORE RESET
  logic        core_rst_n;

  // CONFIGURATION AND STATUS
  logic        h_cfg_tx2_neg;
  logic        h_cfg_one_iter;
  logic [15:0] h_cfg_floor;
  logic [4:0]  h_cfg_csi_shift;
  logic        h_cfg_write;
  logic        h_status_clear;
  logic [17:0] h_status;
  logic        cfg_tx2_neg;
  logic        cfg_one_iter;
  logic [15:0] cfg_floor;
  logic [4:0]  cfg_csi_shift;
  logic [17:0] status;
  logic        status_clear_pulse;

  // INGEST
  logic        locked;
  logic [15:0] wr_frame;
  logic [12:0] wr_pos;
  logic        hold_event;
  logic        sof_event;
  logic        rel_valid;
  logic [15:0] rel_frame;
  logic [12:0] rel_pos;

  // SAMPLE BUFFER CLIENTS
  logic        in_sb_req;
  logic [11:0] in_sb_addr;
  logic [1:0]  in_sb_mask;
  logic [47:0] in_sb_wdata;
  logic        in_sb_gnt;
  logic        tc_sb_req;
  logic        tc_sb_we;
  logic [11:0] tc_sb_addr;
  logic [1:0]  tc_sb_mask;
  logic [47:0] tc_sb_wdata;
  logic        tc_sb_gnt;
  logic        tc_sb_rvalid;
  logic        fl_sb_req;
  logic [11:0] fl_sb_addr;
  logic        fl_sb_gnt;
  logic        fl_sb_rvalid;
  logic        cb_sb_req;
  logic [11:0] cb_sb_addr;
  logic        cb_sb_gnt;
  logic        cb_sb_rvalid;
  logic [47:0] sb_rd_data;

  // IR STORE CLIENTS
  logic        cb_ir_req;
  logic        cb_ir_we;
  logic        cb_ir_tx;
  logic        cb_ir_bank;
  logic [7:0]  cb_ir_addr;
  logic [31:0] cb_ir_wdata;
  logic        cb_ir_gnt;
  logic        cb_ir_rvalid;
  logic [31:0] cb_ir_rdata;
  logic        tc_ir_req;
  logic        tc_ir_bank;
  logic [7:0]  tc_ir_addr;
  logic        tc_ir_gnt;
  logic        tc_ir_rvalid;
  logic [31:0] tc_ir_rdata_tx1;
  logic [31:0] tc_ir_rdata_tx2;
  logic        fl_ir_req;
  logic        fl_ir_bank;
  logic [7:0]  fl_ir_addr;
  logic        fl_ir_gnt;
  logic        fl_ir_rvalid;
  logic [31:0] fl_ir_rdata_tx1;
  logic [31:0] fl_ir_rdata_tx2;

  // COMMANDS
  logic        cb_cmd_valid;
  logic        cb_cmd_ready;
  logic        cb_cmd_passc;
  logic [12:0] cb_cmd_base;
  logic        cb_cmd_bank;
  logic        cb_cmd_tx2_neg;
  logic        cb_done;
  logic        tc_cmd_valid;
  logic        tc_cmd_ready;
  logic        tc_cmd_pass_b;
  logic [12:0] tc_cmd_base;
  logic        tc_cmd_bank;
  logic        tc_cmd_tx2_neg;
  logic        tc_done;
  logic        fl_cmd_valid;
  logic        fl_cmd_ready;
  logic [15:0] fl_cmd_frame;
  logic [12:0] fl_cmd_base;
  logic        fl_cmd_bank;
  logic [15:0] fl_cmd_floor;
  logic [4:0]  fl_cmd_csi_shift;
  logic        fl_stream_active;
  logic [11:0] fl_body_ptr;
  logic        fl_past_spill;
  logic        fl_stream_done;

  // EQ STORE AND EQUALIZER
  logic        eqs_wr_req;
  logic [10:0] eqs_wr_addr;
  logic [1:0]  eqs_wr_mask;
  logic [63:0] eqs_wr_data;
  logic        eqs_wr_gnt;
  logic        eqs_rd_req;
  logic [10:0] eqs_rd_addr;
  logic        eqs_rd_gnt;
  logic        eqs_rd_valid;
  logic [63:0] eqs_rd_data;
  logic        h_done;
  logic [15:0] eq_floor;
  logic [4:0]  eq_csi_shift;
  logic        y_valid;
  logic        y_ready;
  logic [31:0] y_data;
  logic        y_last;
  logic        eq_frame_done;

  // RESET
  reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_rst_n)
  );

  // REGISTER FILE AND CROSSINGS
  ahb_regs u_ahb_regs (
    .ahb_hclk      (ahb_hclk),
    .ahb_hresetn   (ahb_hresetn),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_irq       (ahb_irq),
    .cfg_tx2_neg   (h_cfg_tx2_neg),
    .cfg_one_iter  (h_cfg_one_iter),
    .cfg_floor     (h_cfg_floor),
    .cfg_csi_shift (h_cfg_csi_shift),
    .cfg_write     (h_cfg_write),
    .status        (h_status),
    .status_clear  (h_status_clear)
  );

  cdc_bridge u_cdc_bridge (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .ahb_hclk        (ahb_hclk),
    .ahb_hresetn     (ahb_hresetn),
    .h_cfg_tx2_neg   (h_cfg_tx2_neg),
    .h_cfg_one_iter  (h_cfg_one_iter),
    .h_cfg_floor     (h_cfg_floor),
    .h_cfg_csi_shift (h_cfg_csi_shift),
    .h_cfg_write     (h_cfg_write),
    .h_status_clear  (h_status_clear),
    .h_status        (h_status),
    .c_cfg_tx2_neg   (cfg_tx2_neg),
    .c_cfg_one_iter  (cfg_one_iter),
    .c_cfg_floor     (cfg_floor),
    .c_cfg_csi_shift (cfg_csi_shift),
    .c_status        (status),
    .c_status_clear  (status_clear_pulse)
  );

  // FRONT END
  ingest u_ingest (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .fe_valid   (fe_valid),
    .fe_ready   (fe_ready),
    .fe_data    (fe_data),
    .fe_sof     (fe_sof),
    .rel_valid  (rel_valid),
    .rel_frame  (rel_frame),
    .rel_pos    (rel_pos),
    .locked     (locked),
    .wr_frame   (wr_frame),
    .wr_pos     (wr_pos),
    .hold_event (hold_event),
    .sof_event  (sof_event),
    .sb_req     (in_sb_req),
    .sb_addr    (in_sb_addr),
    .sb_mask    (in_sb_mask),
    .sb_wdata   (in_sb_wdata),
    .sb_gnt     (in_sb_gnt)
  );

  // STORES
  sample_buffer u_sample_buffer (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .in_req    (in_sb_req),
    .in_addr   (in_sb_addr),
    .in_mask   (in_sb_mask),
    .in_wdata  (in_sb_wdata),
    .in_gnt    (in_sb_gnt),
    .tc_req    (tc_sb_req),
    .tc_we     (tc_sb_we),
    .tc_addr   (tc_sb_addr),
    .tc_mask   (tc_sb_mask),
    .tc_wdata  (tc_sb_wdata),
    .tc_gnt    (tc_sb_gnt),
    .tc_rvalid (tc_sb_rvalid),
    .fl_req    (fl_sb_req),
    .fl_addr   (fl_sb_addr),
    .fl_gnt    (fl_sb_gnt),
    .fl_rvalid (fl_sb_rvalid),
    .cb_req    (cb_sb_req),
    .cb_addr   (cb_sb_addr),
    .cb_gnt    (cb_sb_gnt),
    .cb_rvalid (cb_sb_rvalid),
    .rd_data   (sb_rd_data)
  );

  ir_store u_ir_store (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .cb_req       (cb_ir_req),
    .cb_we        (cb_ir_we),
    .cb_tx        (cb_ir_tx),
    .cb_bank      (cb_ir_bank),
    .cb_addr      (cb_ir_addr),
    .cb_wdata     (cb_ir_wdata),
    .cb_gnt       (cb_ir_gnt),
    .cb_rvalid    (cb_ir_rvalid),
    .cb_rdata     (cb_ir_rdata),
    .tc_req       (tc_ir_req),
    .tc_bank      (tc_ir_bank),
    .tc_addr      (tc_ir_addr),
    .tc_gnt       (tc_ir_gnt),
    .tc_rvalid    (tc_ir_rvalid),
    .tc_rdata_tx1 (tc_ir_rdata_tx1),
    .tc_rdata_tx2 (tc_ir_rdata_tx2),
    .fl_req       (fl_ir_req),
    .fl_bank      (fl_ir_bank),
    .fl_addr      (fl_ir_addr),
    .fl_gnt       (fl_ir_gnt),
    .fl_rvalid    (fl_ir_rvalid),
    .fl_rdata_tx1 (fl_ir_rdata_tx1),
    .fl_rdata_tx2 (fl_ir_rdata_tx2)
  );

  eq_store u_eq_store (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .wr_req   (eqs_wr_req),
    .wr_addr  (eqs_wr_addr),
    .wr_mask  (eqs_wr_mask),
    .wr_data  (eqs_wr_data),
    .wr_gnt   (eqs_wr_gnt),
    .rd_req   (eqs_rd_req),
    .rd_addr  (eqs_rd_addr),
    .rd_gnt   (eqs_rd_gnt),
    .rd_valid (eqs_rd_valid),
    .rd_data  (eqs_rd_data)
  );

  // ESTIMATION AND CANCELLATION
  corr_bank #(
    .LANES (LANES)
  ) u_corr_bank (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .cmd_valid   (cb_cmd_valid),
    .cmd_ready   (cb_cmd_ready),
    .cmd_passc   (cb_cmd_passc),
    .cmd_base    (cb_cmd_base),
    .cmd_bank    (cb_cmd_bank),
    .cmd_tx2_neg (cb_cmd_tx2_neg),
    .done        (cb_done),
    .sb_req      (cb_sb_req),
    .sb_addr     (cb_sb_addr),
    .sb_gnt      (cb_sb_gnt),
    .sb_rvalid   (cb_sb_rvalid),
    .sb_rdata    (sb_rd_data),
    .ir_req      (cb_ir_req),
    .ir_we       (cb_ir_we),
    .ir_tx       (cb_ir_tx),
    .ir_bank     (cb_ir_bank),
    .ir_addr     (cb_ir_addr),
    .ir_wdata    (cb_ir_wdata),
    .ir_gnt      (cb_ir_gnt),
    .ir_rvalid   (cb_ir_rvalid),
    .ir_rdata    (cb_ir_rdata)
  );

  tail_canceller u_tail_canceller (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .cmd_valid    (tc_cmd_valid),
    .cmd_ready    (tc_cmd_ready),
    .cmd_pass_b   (tc_cmd_pass_b),
    .cmd_base     (tc_cmd_base),
    .cmd_bank     (tc_cmd_bank),
    .cmd_tx2_neg  (tc_cmd_tx2_neg),
    .done         (tc_done),
    .sb_req       (tc_sb_req),
    .sb_we        (tc_sb_we),
    .sb_addr      (tc_sb_addr),
    .sb_mask      (tc_sb_mask),
    .sb_wdata     (tc_sb_wdata),
    .sb_gnt       (tc_sb_gnt),
    .sb_rvalid    (tc_sb_rvalid),
    .sb_rdata     (sb_rd_data),
    .ir_req       (tc_ir_req),
    .ir_bank      (tc_ir_bank),
    .ir_addr      (tc_ir_addr),
    .ir_gnt       (tc_ir_gnt),
    .ir_rvalid    (tc_ir_rvalid),
    .ir_rdata_tx1 (tc_ir_rdata_tx1),
    .ir_rdata_tx2 (tc_ir_rdata_tx2)
  );

  // FFT ENGINE LINK
  fft_link u_fft_link (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .cmd_valid     (fl_cmd_valid),
    .cmd_ready     (fl_cmd_ready),
    .cmd_frame     (fl_cmd_frame),
    .cmd_base      (fl_cmd_base),
    .cmd_bank      (fl_cmd_bank),
    .cmd_floor     (fl_cmd_floor),
    .cmd_csi_shift (fl_cmd_csi_shift),
    .wr_frame      (wr_frame),
    .wr_pos        (wr_pos),
    .stream_active (fl_stream_active),
    .body_ptr      (fl_body_ptr),
    .past_spill    (fl_past_spill),
    .stream_done   (fl_stream_done),
    .sb_req        (fl_sb_req),
    .sb_addr       (fl_sb_addr),
    .sb_gnt        (fl_sb_gnt),
    .sb_rvalid     (fl_sb_rvalid),
    .sb_rdata      (sb_rd_data),
    .ir_req        (fl_ir_req),
    .ir_bank       (fl_ir_bank),
    .ir_addr       (fl_ir_addr),
    .ir_gnt        (fl_ir_gnt),
    .ir_rvalid     (fl_ir_rvalid),
    .ir_rdata_tx1  (fl_ir_rdata_tx1),
    .ir_rdata_tx2  (fl_ir_rdata_tx2),
    .fft_out_valid (fft_out_valid),
    .fft_out_ready (fft_out_ready),
    .fft_out_data  (fft_out_data),
    .fft_out_last  (fft_out_last),
    .fft_in_valid  (fft_in_valid),
    .fft_in_ready  (fft_in_ready),
    .fft_in_data   (fft_in_data),
    .fft_in_last   (fft_in_last),
    .eqs_wr_req    (eqs_wr_req),
    .eqs_wr_addr   (eqs_wr_addr),
    .eqs_wr_mask   (eqs_wr_mask),
    .eqs_wr_data   (eqs_wr_data),
    .eqs_wr_gnt    (eqs_wr_gnt),
    .h_done        (h_done),
    .eq_floor      (eq_floor),
    .eq_csi_shift  (eq_csi_shift),
    .y_valid       (y_valid),
    .y_ready       (y_ready),
    .y_data        (y_data),
    .y_last        (y_last)
  );

  // EQUALIZER
  equalizer u_equalizer (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .cfg_floor     (eq_floor),
    .cfg_csi_shift (eq_csi_shift),
    .h_done        (h_done),
    .y_valid       (y_valid),
    .y_ready       (y_ready),
    .y_data        (y_data),
    .y_last        (y_last),
    .eqs_rd_req    (eqs_rd_req),
    .eqs_rd_addr   (eqs_rd_addr),
    .eqs_rd_gnt    (eqs_rd_gnt),
    .eqs_rd_valid  (eqs_rd_valid),
    .eqs_rd_data   (eqs_rd_data),
    .dm_valid      (dm_valid),
    .dm_ready      (dm_ready),
    .dm_data       (dm_data),
    .dm_last       (dm_last),
    .frame_done    (eq_frame_done)
  );

  // SCHEDULE
  frame_ctrl u_frame_ctrl (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .cfg_tx2_neg        (cfg_tx2_neg),
    .cfg_one_iter       (cfg_one_iter),
    .cfg_floor          (cfg_floor),
    .cfg_csi_shift      (cfg_csi_shift),
    .locked             (locked),
    .wr_frame           (wr_frame),
    .wr_pos             (wr_pos),
    .hold_event         (hold_event),
    .sof_event          (sof_event),
    .rel_valid          (rel_valid),
    .rel_frame          (rel_frame),
    .rel_pos            (rel_pos),
    .cb_cmd_valid       (cb_cmd_valid),
    .cb_cmd_ready       (cb_cmd_ready),
    .cb_cmd_passc       (cb_cmd_passc),
    .cb_cmd_base        (cb_cmd_base),
    .cb_cmd_bank        (cb_cmd_bank),
    .cb_cmd_tx2_neg     (cb_cmd_tx2_neg),
    .cb_done            (cb_done),
    .tc_cmd_valid       (tc_cmd_valid),
    .tc_cmd_ready       (tc_cmd_ready),
    .tc_cmd_pass_b      (tc_cmd_pass_b),
    .tc_cmd_base        (tc_cmd_base),
    .tc_cmd_bank        (tc_cmd_bank),
    .tc_cmd_tx2_neg     (tc_cmd_tx2_neg),
    .tc_done            (tc_done),
    .fl_cmd_valid       (fl_cmd_valid),
    .fl_cmd_ready       (fl_cmd_ready),
    .fl_cmd_frame       (fl_cmd_frame),
    .fl_cmd_base        (fl_cmd_base),
    .fl_cmd_bank        (fl_cmd_bank),
    .fl_cmd_floor       (fl_cmd_floor),
    .fl_cmd_csi_shift   (fl_cmd_csi_shift),
    .fl_stream_active   (fl_stream_active),
    .fl_body_ptr        (fl_body_ptr),
    .fl_past_spill      (fl_past_spill),
    .fl_stream_done     (fl_stream_done),
    .eq_frame_done      (eq_frame_done),
    .status_clear_pulse (status_clear_pulse),
    .status             (status)
  );

  // SCAN
  // Chains are stitched after placement; until then the outputs are tied and the inputs unused.
  assign scan_out = 8'd0;

endmodule
