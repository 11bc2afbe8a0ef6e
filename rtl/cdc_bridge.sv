// Configuration and status handshakes between hclk and clk.
module cdc_bridge (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ahb_hclk,
  input  logic        ahb_hresetn,

  // HCLK SIDE
  input  logic        h_cfg_tx2_neg,
  input  logic        h_cfg_one_iter,
  input  logic [15:0] h_cfg_floor,
  input  logic [4:0]  h_cfg_csi_shift,
  input  logic        h_cfg_write,
  input  logic        h_status_clear,
  output logic [17:0] h_status,

  // CLK SIDE
  output logic        c_cfg_tx2_neg,
  output logic        c_cfg_one_iter,
  output logic [15:0] c_cfg_floor,
  output logic [4:0]  c_cfg_csi_shift,
  input  logic [17:0] c_status,
  output logic        c_status_clear
);

  // After its own reset each side waits before it acts on the other side's toggles, so that every toggle
  // edge that the reset cut short has been answered and the answer has come back. The waits are set from
  // the worst case of three flop stages on each side plus one action edge, at 20 ns and 8.333 ns.
  localparam logic [2:0] HCLK_SETTLE = 3'd7;
  localparam logic [3:0] CLK_SETTLE  = 4'd15;

  localparam int CLEAR_BITS = 4;

  function automatic logic [CLEAR_BITS-1:0] gray_next(input logic [CLEAR_BITS-1:0] gray);
    logic [CLEAR_BITS-1:0] binary;
    for (int index = 0; index < CLEAR_BITS; index++)
      binary[index] = ^(gray >> index);
    binary = binary + 1'b1;
    return binary ^ (binary >> 1);
  endfunction

  // HCLK SIDE

  // settle after ahb_hresetn
  logic [2:0] h_settle;
  logic       h_ready;

  always_ff @(posedge ahb_hclk or negedge ahb_hresetn) begin
    if (!ahb_hresetn)
      h_settle <= HCLK_SETTLE;
    else if (h_settle != 3'd0)
      h_settle <= h_settle - 3'd1;
  end

  assign h_ready = h_settle == 3'd0;

  // configuration request
  logic        cfg_req;
  logic        cfg_ack_sync;
  logic        cfg_pending;
  logic        cfg_send;
  logic [22:0] cfg_bundle;
  logic        load_sync;
  logic        load_seen;
  logic        c_load_req;
  logic        c_cfg_ack;

  sync_2ff u_cfg_ack_sync (
    .clk   (ahb_hclk),
    .rst_n (ahb_hresetn),
    .d     (c_cfg_ack),
    .q     (cfg_ack_sync)
  );

  sync_2ff u_load_sync (
    .clk   (ahb_hclk),
    .rst_n (ahb_hresetn),
    .d     (c_load_req),
    .q     (load_sync)
  );

  assign cfg_send = cfg_pending && h_ready && (cfg_ack_sync == cfg_req);

  // Pending is set out of reset, so the defaults follow every ahb_hresetn. Either edge of the core's load
  // request means that the core went through a reset.
  always_ff @(posedge ahb_hclk or negedge ahb_hresetn) begin
    if (!ahb_hresetn) begin
      cfg_req     <= 1'b0;
      cfg_pending <= 1'b1;
      load_seen   <= 1'b0;
    end else begin
      load_seen   <= load_sync;
      cfg_pending <= (cfg_pending && !cfg_send) || h_cfg_write || (load_sync != load_seen);
      if (cfg_send)
        cfg_req <= !cfg_req;
    end
  end

  // The bundle has no reset, so an AHB reset never changes it while the core may be capturing it.
  always_ff @(posedge ahb_hclk) begin
    if (cfg_send)
      cfg_bundle <= {h_cfg_tx2_neg, h_cfg_one_iter, h_cfg_floor, h_cfg_csi_shift};
  end

  // status capture
  logic                   status_req_sync;
  logic                   status_ack;
  logic                   status_take;
  logic [CLEAR_BITS+17:0] status_bundle;
  logic [17:0]            status_raw;
  logic                   c_status_req;

  sync_2ff u_status_req_sync (
    .clk   (ahb_hclk),
    .rst_n (ahb_hresetn),
    .d     (c_status_req),
    .q     (status_req_sync)
  );

  assign status_take = h_ready && (status_req_sync != status_ack);

  always_ff @(posedge ahb_hclk or negedge ahb_hresetn) begin
    if (!ahb_hresetn) begin
      status_ack <= 1'b0;
      status_raw <= '0;
    end else if (status_take) begin
      status_ack <= status_req_sync;
      status_raw <= status_bundle[17:0];
    end
  end

  // status clear
  // Every STATUS write steps a Gray count that the core synchronizes bit by bit, so a clear never waits
  // for the one before it. The count steps at most once per hclk cycle, so every sample that the core
  // takes is one of two neighbouring counts. Each snapshot carries the count that the core had applied,
  // and HOLD and SOF_LOST read as zero from the write until a snapshot with the current count arrives.
  // A snapshot is captured after the take before last (a core reset can make hclk take the held one
  // twice), so the steps that its tag can miss are those made since then. The tag is trusted only while
  // each of those two intervals holds fewer than seven steps, which keeps every miss below the count's
  // period of 16, also for a snapshot held through a core reset and for the first two after ahb_hresetn.
  // A clear is also sent after every ahb_hresetn, which is what STATUS's reset value says.
  logic [CLEAR_BITS-1:0] clear_count;
  logic [2:0]            clear_steps;         // since the last take, held at 7
  logic [2:0]            clear_steps_before;  // in the interval before it
  logic                  clear_due;
  logic                  clear_step;
  logic                  clear_trusted;
  logic                  clear_wait;

  assign clear_step    = h_status_clear || clear_due;
  assign clear_trusted = status_take && clear_steps != 3'd7 && clear_steps_before != 3'd7 &&
                         status_bundle[CLEAR_BITS+17:18] == clear_count;

  always_ff @(posedge ahb_hclk or negedge ahb_hresetn) begin
    if (!ahb_hresetn) begin
      clear_count        <= '0;
      clear_steps        <= 3'd7;
      clear_steps_before <= 3'd7;
      clear_due          <= 1'b1;
      clear_wait         <= 1'b1;
    end else begin
      clear_due <= 1'b0;
      if (clear_step)
        clear_count <= gray_next(clear_count);
      if (status_take) begin
        clear_steps_before <= clear_steps;
        clear_steps        <= {2'b00, clear_step};
      end else if (clear_step && clear_steps != 3'd7) begin
        clear_steps <= clear_steps + 3'd1;
      end
      if (clear_step)
        clear_wait <= 1'b1;
      else if (clear_trusted)
        clear_wait <= 1'b0;
    end
  end

  assign h_status = {status_raw[17:16] & {2{!clear_wait}}, status_raw[15:0]};

  // CLK SIDE

  // settle after rst_n
  logic [3:0] c_settle;
  logic       c_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      c_settle <= CLK_SETTLE;
    else if (c_settle != 4'd0)
      c_settle <= c_settle - 4'd1;
  end

  assign c_ready = c_settle == 4'd0;

  // configuration capture
  // The load request rises once after every release of rst_n and stays high until the next reset.
  logic cfg_req_sync;
  logic cfg_take;

  sync_2ff u_cfg_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (cfg_req),
    .q     (cfg_req_sync)
  );

  assign cfg_take = c_ready && (cfg_req_sync != c_cfg_ack);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      c_cfg_ack       <= 1'b0;
      c_load_req      <= 1'b0;
      c_cfg_tx2_neg   <= 1'b0;
      c_cfg_one_iter  <= 1'b0;
      c_cfg_floor     <= 16'h0010;
      c_cfg_csi_shift <= 5'h0c;
    end else begin
      if (c_ready)
        c_load_req <= 1'b1;
      if (cfg_take) begin
        c_cfg_ack <= cfg_req_sync;
        {c_cfg_tx2_neg, c_cfg_one_iter, c_cfg_floor, c_cfg_csi_shift} <= cfg_bundle;
      end
    end
  end

  // status snapshot
  logic                  status_ack_sync;
  logic                  status_send;
  logic [CLEAR_BITS-1:0] clear_sync;
  logic [CLEAR_BITS-1:0] clear_seen;

  sync_2ff u_status_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (status_ack),
    .q     (status_ack_sync)
  );

  for (genvar bit_index = 0; bit_index < CLEAR_BITS; bit_index++) begin : g_clear_sync
    sync_2ff u_clear_sync (
      .clk   (clk),
      .rst_n (rst_n),
      .d     (clear_count[bit_index]),
      .q     (clear_sync[bit_index])
    );
  end

  assign status_send    = c_ready && (status_ack_sync == c_status_req);
  assign c_status_clear = clear_sync != clear_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      c_status_req <= 1'b0;
      clear_seen   <= '0;
    end else begin
      clear_seen <= clear_sync;
      if (status_send)
        c_status_req <= !c_status_req;
    end
  end

  // The snapshot has no reset, so a core reset never changes it while hclk may be capturing it. It is
  // taken in the cycle of a clear pulse with the old count, and with the new one once the status owner
  // has cleared.
  always_ff @(posedge clk) begin
    if (status_send)
      status_bundle <= {clear_seen, c_status};
  end

endmodule
