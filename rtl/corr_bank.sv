// Correlator lane chain for the correlation passes and pass C.
module corr_bank
  import harwich_sfn_pkg::*;
#(
  parameter int LANES = 32
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // COMMAND
  input  logic        cmd_valid,
  output logic        cmd_ready,
  input  logic        cmd_passc,    // 0: one correlation iteration, 1: pass C
  input  logic [12:0] cmd_base,     // buffer index of the header's sample 0
  input  logic        cmd_bank,     // correlation: bank written; pass C: bank read, R' goes to the other
  input  logic        cmd_tx2_neg,
  output logic        done,

  // SAMPLE BUFFER READ PORT
  output logic        sb_req,
  output logic [11:0] sb_addr,
  input  logic        sb_gnt,
  input  logic        sb_rvalid,
  input  logic [47:0] sb_rdata,

  // IR STORE PORT
  output logic        ir_req,
  output logic        ir_we,
  output logic        ir_tx,
  output logic        ir_bank,
  output logic [7:0]  ir_addr,
  output logic [31:0] ir_wdata,
  input  logic        ir_gnt,
  input  logic        ir_rvalid,
  input  logic [31:0] ir_rdata
);

  localparam int GROUPS      = LANES / 8;
  localparam int TAP_PASSES  = (TAPS + LANES - 1) / LANES;
  localparam int C_PASSES    = (SPILL_LEN + LANES - 1) / LANES;
  localparam int STREAM_LEN  = WIN_LAST - WIN_FIRST + LANES;
  localparam int FETCH_DEPTH = 8;
  localparam int OUT_DEPTH   = 4;

  localparam logic [9:0]  STREAM_LAST  = 10'(STREAM_LEN - 1);
  localparam logic [9:0]  WINDOW_LAST  = 10'(WIN_LAST - WIN_FIRST);
  localparam logic [9:0]  LANE_LAST    = 10'(LANES - 1);
  localparam logic [8:0]  LANE_STEP    = 9'(LANES);
  localparam logic [8:0]  HALF_WORDS   = 9'(STREAM_LEN / 2);
  localparam logic [4:0]  TAP_PASS_END = 5'(TAP_PASSES - 1);
  localparam logic [4:0]  C_PASS_END   = 5'(C_PASSES - 1);
  localparam logic [11:0] WORD_LAST    = 12'(BUF_SAMPLES / 2 - 1);

  // UNIT CLOCK GATE
  logic ctrl_clk;
  logic ctrl_en;

  clock_gate u_ctrl_gate (
    .clk     (clk),
    .en      (ctrl_en),
    .scan_en (scan_en),
    .gclk    (ctrl_clk)
  );

  // COMMAND
  typedef enum logic [2:0] {
    C_IDLE,
    C_PRELOAD,
    C_STREAM,
    C_FLUSH,
    C_UNLOAD,
    C_FINISH
  } stream_state_t;

  stream_state_t c_state;
  logic          cmd_take;
  logic          passc;
  logic [12:0]   base;
  logic          bank;
  logic          tx2_neg;

  assign cmd_ready = (c_state == C_IDLE);
  assign cmd_take  = cmd_valid && cmd_ready;
  assign ctrl_en   = (c_state != C_IDLE) || done || cmd_valid;

  always_ff @(posedge ctrl_clk or negedge rst_n) begin
    if (!rst_n) begin
      passc   <= 1'b0;
      base    <= '0;
      bank    <= 1'b0;
      tx2_neg <= 1'b0;
    end else if (cmd_take) begin
      passc   <= cmd_passc;
      base    <= cmd_base;
      bank    <= cmd_bank;
      tx2_neg <= cmd_tx2_neg;
    end
  end

  // READ ADDRESS SEQUENCER
  typedef enum logic [1:0] {
    R_IDLE,
    R_START,
    R_RUN
  } read_state_t;

  read_state_t rd_state;
  logic        rd_tx;
  logic [4:0]  rd_pass;
  logic [8:0]  rd_k0;
  logic [11:0] rd_addr;
  logic [8:0]  rd_left;
  logic [3:0]  reserved;     // fetch entries stored, in flight or requested
  logic        rd_want;
  logic        rd_issue;
  logic [13:0] start_sum;
  logic [12:0] start_index;

  assign rd_want = (rd_state == R_RUN) && (reserved < 4'(FETCH_DEPTH));

  assign start_sum   = {1'b0, base} + {5'd0, rd_k0} + 14'(WIN_FIRST);
  assign start_index = (start_sum >= 14'(BUF_SAMPLES)) ? 13'(start_sum - 14'(BUF_SAMPLES)) : start_sum[12:0];

  always_ff @(posedge ctrl_clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_state <= R_IDLE;
      rd_tx    <= 1'b0;
      rd_pass  <= '0;
      rd_k0    <= '0;
      rd_addr  <= '0;
      rd_left  <= '0;
    end else if (cmd_take) begin
      if (cmd_passc)
        rd_state <= R_RUN;
      else
        rd_state <= R_START;
      rd_tx    <= 1'b0;
      rd_pass  <= '0;
      rd_k0    <= '0;
      rd_addr  <= '0;
      rd_left  <= 9'd256;
    end else begin
      case (rd_state)
        R_START: begin
          rd_state <= R_RUN;
          rd_addr  <= start_index[12:1];
          rd_left  <= HALF_WORDS + {8'd0, start_index[0]};
        end
        R_RUN: begin
          if (rd_issue) begin
            rd_left <= rd_left - 9'd1;
            if (!passc && rd_addr == WORD_LAST)
              rd_addr <= '0;
            else
              rd_addr <= rd_addr + 12'd1;

            // next memory or pass
            if (rd_left == 9'd1) begin
              if (passc) begin
                rd_addr <= '0;
                rd_left <= 9'd256;
                rd_tx   <= !rd_tx;
                if (rd_tx) begin
                  rd_pass <= rd_pass + 5'd1;
                  if (rd_pass == C_PASS_END)
                    rd_state <= R_IDLE;
                end
              end else begin
                rd_state <= R_START;
                if (rd_pass == TAP_PASS_END) begin
                  rd_pass <= '0;
                  rd_k0   <= '0;
                  rd_tx   <= 1'b1;
                  if (rd_tx)
                    rd_state <= R_IDLE;
                end else begin
                  rd_pass <= rd_pass + 5'd1;
                  rd_k0   <= rd_k0 + LANE_STEP;
                end
              end
            end
          end
        end
        default: ;
      endcase
    end
  end

  // SAMPLE BUFFER REQUEST
  logic sb_load;
  logic sb_issue;

  assign sb_load  = !sb_req || sb_gnt;
  assign sb_issue = sb_load && !passc && rd_want;

  always_ff @(posedge ctrl_clk or negedge rst_n) begin
    if (!rst_n) begin
      sb_req  <= 1'b0;
      sb_addr <= '0;
    end else if (sb_load) begin
      sb_req  <= !passc && rd_want;
      sb_addr <= rd_addr;
    end
  end

  // FETCH FIFO
  logic [47:0] fetch_data [FETCH_DEPTH];
  logic [2:0]  fetch_wr;
  logic [2:0]  fetch_rd;
  logic [3:0]  fetch_count;
  logic        fetch_push;
  logic        fetch_pop;
  logic [47:0] fetch_in;
  logic [47:0] fetch_head;

  assign fetch_push = passc ? ir_rvalid : sb_rvalid;
  assign fetch_in   = passc ? {16'd0, ir_rdata} : sb_rdata;
  assign fetch_head = fetch_data[fetch_rd];

  always_ff @(posedge ctrl_clk) begin
    if (fetch_push)
      fetch_data[fetch_wr] <= fetch_in;
  end

  always_ff @(posedge ctrl_clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_wr    <= '0;
      fetch_rd    <= '0;
      fetch_count <= '0;
      reserved    <= '0;
    end else begin
      if (fetch_push)
        fetch_wr <= fetch_wr + 3'd1;
      if (fetch_pop)
        fetch_rd <= fetch_rd + 3'd1;
      fetch_count <= fetch_count + {3'd0, fetch_push} - {3'd0, fetch_pop};
      reserved    <= reserved + {3'd0, rd_issue} - {3'd0, fetch_pop};
    end
  end

  // STREAM SEQUENCER
  logic              c_tx;
  logic              c_gap;        // pass C: empty values between the transmitters
  logic              c_half;       // correlation: odd sample of the head word
  logic [4:0]        c_pass;
  logic [8:0]        c_k0;         // first tap or first output of the pass
  logic [9:0]        c_count;
  logic signed [11:0] c_index;
  logic [3:0]        out_reserved; // written unload shifts not yet at the IR request
  logic              emit;

  logic              e_acc;
  logic              e_shift;
  logic [15:0]       e_x_i;
  logic [15:0]       e_x_q;
  logic              e_chip_on;
  logic              e_chip_neg;
  logic [8:0]        e_tap;
  logic              e_write;
  logic              e_zero;

  logic              chip1_on;
  logic              chip1_neg;
  logic              chip2_on;
  logic              chip2_neg;
  logic [23:0]       sample;

  pn_gen u_pn (
    .index     (c_index),
    .tx2_neg   (tx2_neg),
    .chip1_on  (chip1_on),
    .chip1_neg (chip1_neg),
    .chip2_on  (chip2_on),
    .chip2_neg (chip2_neg)
  );

  assign sample = c_half ? fetch_head[47:24] : fetch_head[23:0];
  assign e_tap  = c_k0 + 9'(LANE_LAST) - c_count[8:0];

  always_comb begin
    e_acc     = 1'b0;
    e_shift   = 1'b0;
    fetch_pop = 1'b0;
    case (c_state)
      C_PRELOAD:
        e_shift = 1'b1;
      C_STREAM: begin
        if (passc && c_gap) begin
          e_acc = 1'b1;
        end else if (fetch_count != 4'd0) begin
          e_acc     = 1'b1;
          fetch_pop = passc || c_half || (c_count == STREAM_LAST);
        end
      end
      C_FLUSH:
        e_acc = 1'b1;
      C_UNLOAD:
        e_shift = !e_write || (out_reserved < 4'(OUT_DEPTH));
      default: ;
    endcase
  end

  // values and chips
  // Pass C loads the next chips into the chain while the accumulators unload or the gap values pass,
  // so lane j holds chip n0 + j when the first tap of a transmitter arrives.
  always_comb begin
    if (c_state == C_FLUSH) begin
      e_x_i = 16'd0;
      e_x_q = 16'd0;
    end else if (passc) begin
      e_x_i = c_gap ? 16'd0 : fetch_head[31:16];
      e_x_q = c_gap ? 16'd0 : fetch_head[15:0];
    end else begin
      e_x_i = {{3{sample[23]}}, sample[23:12], 1'b0};
      e_x_q = {{3{sample[11]}}, sample[11:0], 1'b0};
    end
  end

  // Correlation uses the reference c - s, which is -2s where the base chip is -1 and 0 elsewhere:
  // twice the sample, subtracted (TX2: times its sign) on base chip -1. Plain chips would leave every
  // tap offset by the sum of all path gains.
  logic base1_neg;
  logic base2_neg;

  assign base1_neg = chip1_on && chip1_neg;
  assign base2_neg = chip2_on && (chip2_neg ^ tx2_neg);

  always_comb begin
    if (passc) begin
      e_chip_on  = (c_tx ? chip2_on : chip1_on) && (c_state != C_FLUSH);
      e_chip_neg = c_tx ? chip2_neg : chip1_neg;
    end else begin
      e_chip_on  = (c_tx ? base2_neg : base1_neg) && (c_state == C_STREAM && c_count <= WINDOW_LAST);
      e_chip_neg = c_tx ? !tx2_neg : 1'b1;
    end
  end

  // unload tags
  assign e_write = (c_state == C_UNLOAD) && (passc ? (e_tap <= 9'(SPILL_LEN - 1)) : (e_tap <= 9'(TAPS - 1)));
  assign e_zero  = !passc && c_tx && (e_tap == 9'(TAPS - 1));

  assign emit = e_acc || e_shift;

  always_ff @(posedge ctrl_clk or negedge rst_n) begin
    if (!rst_n) begin
      c_state <= C_IDLE;
      c_tx    <= 1'b0;
      c_gap   <= 1'b0;
      c_half  <= 1'b0;
      c_pass  <= '0;
      c_k0    <= '0;
      c_count <= '0;
      c_index <= '0;
    end else if (cmd_take) begin
      c_state <= C_PRELOAD;
      c_tx    <= 1'b0;
      c_gap   <= 1'b0;
      c_pass  <= '0;
      c_k0    <= '0;
      c_count <= '0;
      c_index <= 12'(LANES);
    end else begin
      case (c_state)
        C_PRELOAD: begin
          c_count <= c_count + 10'd1;
          c_index <= c_index - 12'sd1;
          if (c_count == LANE_LAST) begin
            c_state <= C_STREAM;
            c_count <= '0;
            c_half  <= !base[0];
            if (!passc)
              c_index <= 12'(WIN_FIRST);
          end
        end

        C_STREAM: begin
          if (emit) begin
            c_count <= c_count + 10'd1;
            c_half  <= !c_half;
            if (!passc) begin
              c_index <= c_index + 12'sd1;
              if (c_count == STREAM_LAST) begin
                c_state <= C_FLUSH;
                c_count <= '0;
              end
            end else begin
              c_index <= c_index - 12'sd1;
              if (c_gap) begin
                if (c_count == LANE_LAST) begin
                  c_gap   <= 1'b0;
                  c_count <= '0;
                end
              end else if (c_count == 10'd255) begin
                c_count <= '0;
                if (c_tx) begin
                  c_state <= C_FLUSH;
                  c_tx    <= 1'b0;
                  c_index <= $signed({3'd0, c_k0}) + 12'sd2 * 12'(LANES);
                end else begin
                  c_gap   <= 1'b1;
                  c_tx    <= 1'b1;
                  c_index <= $signed({3'd0, c_k0}) + 12'(LANES);
                end
              end
            end
          end
        end

        C_FLUSH:
          c_state <= C_UNLOAD;

        C_UNLOAD: begin
          if (emit) begin
            c_count <= c_count + 10'd1;
            c_index <= c_index - 12'sd1;
            if (c_count == LANE_LAST) begin
              c_state <= C_STREAM;
              c_count <= '0;
              c_half  <= !base[0];
              if (passc) begin
                c_pass <= c_pass + 5'd1;
                c_k0   <= c_k0 + LANE_STEP;
                if (c_pass == C_PASS_END)
                  c_state <= C_FINISH;
              end else begin
                c_index <= 12'(WIN_FIRST);
                if (c_pass == TAP_PASS_END) begin
                  c_tx   <= 1'b1;
                  c_pass <= '0;
                  c_k0   <= '0;
                  if (c_tx)
                    c_state <= C_FINISH;
                end else begin
                  c_pass <= c_pass + 5'd1;
                  c_k0   <= c_k0 + LANE_STEP;
                end
              end
            end
          end
        end

        C_FINISH: begin
          if (out_reserved == 4'd0 && (!ir_req || ir_gnt))
            c_state <= C_IDLE;
        end

        default: ;
      endcase
    end
  end

  always_ff @(posedge ctrl_clk or negedge rst_n) begin
    if (!rst_n)
      done <= 1'b0;
    else
      done <= (c_state == C_FINISH) && out_reserved == 4'd0 && (!ir_req || ir_gnt);
  end

  // BROADCAST ROOT
  logic        root_acc;
  logic        root_shift;
  logic [15:0] root_x_i;
  logic [15:0] root_x_q;
  logic        root_chip_on;
  logic        root_chip_neg;
  logic        root_write;
  logic        root_zero;
  logic        root_tx;
  logic [7:0]  root_addr;

  always_ff @(posedge ctrl_clk or negedge rst_n) begin
    if (!rst_n) begin
      root_acc   <= 1'b0;
      root_shift <= 1'b0;
      root_write <= 1'b0;
    end else begin
      root_acc   <= e_acc;
      root_shift <= e_shift;
      root_write <= e_shift && e_write;
    end
  end

  always_ff @(posedge ctrl_clk) begin
    root_x_i      <= e_x_i;
    root_x_q      <= e_x_q;
    root_chip_on  <= e_chip_on;
    root_chip_neg <= e_chip_neg;
    root_zero     <= e_zero;
    root_tx       <= passc || c_tx;
    root_addr     <= e_tap[7:0];
  end

  // GROUP REGISTERS AND LANES
  // Every accumulator starts from half an output step, the value that the preload and unload shifts
  // bring into lane 0, so the unload rounds by truncation.
  logic [27:0]       round_half;

  assign round_half = passc ? 28'd16 : 28'd8;

  logic [GROUPS-1:0] group_acc;
  logic [GROUPS-1:0] group_shift;
  logic [15:0]       group_x_i [GROUPS];
  logic [15:0]       group_x_q [GROUPS];

  logic [27:0]       acc_i [LANES+1];   // lane j drives entry j + 1
  logic [27:0]       acc_q [LANES+1];
  logic              chip_on [LANES+1];
  logic              chip_neg [LANES+1];
  logic [GROUPS-1:0] lane_clk;

  assign acc_i[0]    = round_half;
  assign acc_q[0]    = round_half;
  assign chip_on[0]  = root_chip_on;
  assign chip_neg[0] = root_chip_neg;

  // The group registers are kept so that synthesis does not merge the copies into one high-fanout register.
  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    (* keep *)
    always_ff @(posedge ctrl_clk or negedge rst_n) begin
      if (!rst_n) begin
        group_acc[g]   <= 1'b0;
        group_shift[g] <= 1'b0;
      end else begin
        group_acc[g]   <= root_acc;
        group_shift[g] <= root_shift;
      end
    end

    (* keep *)
    always_ff @(posedge ctrl_clk) begin
      group_x_i[g] <= root_x_i;
      group_x_q[g] <= root_x_q;
    end

    clock_gate u_lane_gate (
      .clk     (clk),
      .en      (group_acc[g] || group_shift[g] || root_acc || root_shift),
      .scan_en (scan_en),
      .gclk    (lane_clk[g])
    );
  end

  for (genvar j = 0; j < LANES; j++) begin : g_lane
    corr_lane u_lane (
      .clk         (lane_clk[j / 8]),
      .acc_en      (group_acc[j / 8]),
      .acc_shift   (group_shift[j / 8]),
      .chip_shift  (root_acc || root_shift),
      .x_i         (group_x_i[j / 8]),
      .x_q         (group_x_q[j / 8]),
      .chip_on_in  (chip_on[j]),
      .chip_neg_in (chip_neg[j]),
      .acc_i_in    (acc_i[j]),
      .acc_q_in    (acc_q[j]),
      .chip_on     (chip_on[j + 1]),
      .chip_neg    (chip_neg[j + 1]),
      .acc_i       (acc_i[j + 1]),
      .acc_q       (acc_q[j + 1])
    );
  end

  // UNLOAD SATURATION
  // The tag of the shift in the group stage travels one register behind the root, beside the groups.
  logic        unload_write;
  logic        unload_zero;
  logic        unload_tx;
  logic [7:0]  unload_addr;
  logic        unload_push;
  logic [24:0] scaled_i;
  logic [24:0] scaled_q;
  logic [15:0] tap_i;
  logic [15:0] tap_q;

  always_ff @(posedge ctrl_clk or negedge rst_n) begin
    if (!rst_n)
      unload_write <= 1'b0;
    else
      unload_write <= root_write;
  end

  always_ff @(posedge ctrl_clk) begin
    unload_zero <= root_zero;
    unload_tx   <= root_tx;
    unload_addr <= root_addr;
  end

  assign unload_push = group_shift[GROUPS-1] && unload_write;

  assign scaled_i = passc ? {{2{acc_i[LANES][27]}}, acc_i[LANES][27:5]} : {acc_i[LANES][27], acc_i[LANES][27:4]};
  assign scaled_q = passc ? {{2{acc_q[LANES][27]}}, acc_q[LANES][27:5]} : {acc_q[LANES][27], acc_q[LANES][27:4]};

  always_comb begin
    if (scaled_i[24:15] == '0 || scaled_i[24:15] == '1)
      tap_i = scaled_i[15:0];
    else
      tap_i = scaled_i[24] ? 16'h8000 : 16'h7fff;
    if (scaled_q[24:15] == '0 || scaled_q[24:15] == '1)
      tap_q = scaled_q[15:0];
    else
      tap_q = scaled_q[24] ? 16'h8000 : 16'h7fff;
  end

  // OUTPUT FIFO
  logic [40:0] out_data [OUT_DEPTH];
  logic [1:0]  out_wr;
  logic [1:0]  out_rd;
  logic [2:0]  out_count;
  logic        out_pop;
  logic        ir_load;
  logic        ir_read_issue;

  assign ir_load       = !ir_req || ir_gnt;
  assign out_pop       = ir_load && (out_count != 3'd0);
  assign ir_read_issue = ir_load && (out_count == 3'd0) && passc && rd_want;
  assign rd_issue      = sb_issue || ir_read_issue;

  always_ff @(posedge ctrl_clk) begin
    if (unload_push)
      out_data[out_wr] <= {unload_tx, unload_addr, unload_zero ? 32'd0 : {tap_i, tap_q}};
  end

  always_ff @(posedge ctrl_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_wr       <= '0;
      out_rd       <= '0;
      out_count    <= '0;
      out_reserved <= '0;
    end else begin
      if (unload_push)
        out_wr <= out_wr + 2'd1;
      if (out_pop)
        out_rd <= out_rd + 2'd1;
      out_count    <= out_count + {2'd0, unload_push} - {2'd0, out_pop};
      out_reserved <= out_reserved + {3'd0, e_shift && e_write} - {3'd0, out_pop};
    end
  end

  // IR STORE REQUEST
  always_ff @(posedge ctrl_clk or negedge rst_n) begin
    if (!rst_n) begin
      ir_req  <= 1'b0;
      ir_we   <= 1'b0;
      ir_tx   <= 1'b0;
      ir_bank <= 1'b0;
      ir_addr <= '0;
    end else if (ir_load) begin
      ir_req <= out_pop || ir_read_issue;
      if (out_pop) begin
        ir_we   <= 1'b1;
        ir_tx   <= out_data[out_rd][40];
        ir_bank <= passc ? !bank : bank;
        ir_addr <= out_data[out_rd][39:32];
      end else begin
        ir_we   <= 1'b0;
        ir_tx   <= rd_tx;
        ir_bank <= bank;
        ir_addr <= rd_addr[7:0];
      end
    end
  end

  always_ff @(posedge ctrl_clk) begin
    if (out_pop)
      ir_wdata <= out_data[out_rd][31:0];
  end

endmodule
