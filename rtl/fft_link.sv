// FFT engine link: response and body out, H and Y back.
module fft_link
  import harwich_sfn_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // COMMAND: STREAM ONE FRAME
  input  logic        cmd_valid,
  output logic        cmd_ready,    // high once the previous frame's Y is fully taken
  input  logic [15:0] cmd_frame,
  input  logic [12:0] cmd_base,
  input  logic        cmd_bank,
  input  logic [15:0] cmd_floor,
  input  logic [4:0]  cmd_csi_shift,

  // INGEST PROGRESS
  input  logic [15:0] wr_frame,
  input  logic [12:0] wr_pos,

  // STREAM PROGRESS
  output logic        stream_active, // a frame's body is being read
  output logic [11:0] body_ptr,      // next body sample to be read
  output logic        past_spill,    // body samples 0 .. 254 of the frame have been read
  output logic        stream_done,   // pulse: last body sample read

  // SAMPLE BUFFER READ PORT
  output logic        sb_req,
  output logic [11:0] sb_addr,
  input  logic        sb_gnt,
  input  logic        sb_rvalid,
  input  logic [47:0] sb_rdata,

  // IR STORE READ PORT
  output logic        ir_req,
  output logic        ir_bank,
  output logic [7:0]  ir_addr,
  input  logic        ir_gnt,
  input  logic        ir_rvalid,
  input  logic [31:0] ir_rdata_tx1,
  input  logic [31:0] ir_rdata_tx2,

  // FFT ENGINE
  output logic        fft_out_valid,
  input  logic        fft_out_ready,
  output logic [31:0] fft_out_data,
  output logic        fft_out_last,
  input  logic        fft_in_valid,
  output logic        fft_in_ready,
  input  logic [31:0] fft_in_data,
  input  logic        fft_in_last,

  // H INTO THE EQ STORE
  output logic        eqs_wr_req,
  output logic [10:0] eqs_wr_addr,
  output logic [1:0]  eqs_wr_mask,
  output logic [63:0] eqs_wr_data,
  input  logic        eqs_wr_gnt,

  // Y TO THE EQUALIZER
  output logic        h_done,        // pulse: H of the frame is in the EQ store
  output logic [15:0] eq_floor,
  output logic [4:0]  eq_csi_shift,
  output logic        y_valid,
  input  logic        y_ready,
  output logic [31:0] y_data,
  output logic        y_last
);

  localparam int OUT_DEPTH = 8;     // covers the read latency and the output register

  typedef enum logic [1:0] {
    OUT_IDLE,
    OUT_RESPONSE,
    OUT_BODY
  } out_state_t;

  typedef enum logic [2:0] {
    TOKEN_RESPONSE,
    TOKEN_ZERO,
    TOKEN_RPRIME,
    TOKEN_YPRIME,
    TOKEN_BODY
  } token_t;

  // COMMAND
  logic        busy;
  logic        cmd_take;
  logic [15:0] frame;
  logic        bank;
  logic [15:0] floor_hold;
  logic [4:0]  csi_hold;
  logic [12:0] body_index;          // buffer index of the next body sample
  logic [12:0] next_index;          // buffer index of the next header's sample body_ptr
  logic [12:0] body_start;
  logic [12:0] next_start;

  // OUTBOUND SEQUENCER
  out_state_t  out_state;
  logic [11:0] out_count;
  logic [1:0]  spill_step;          // 0: R', 1: y', 2: body sample
  logic        credit_ok;
  logic [3:0]  credits_used;
  logic        body_written;
  logic        next_written;
  logic [12:0] body_pos;            // position of body sample out_count in its frame
  logic        checks_valid;
  logic        count_advanced;
  logic        body_now;
  logic        body_after;
  logic        next_now;
  logic        next_after;
  logic        in_spill;
  logic        issue;
  logic        issue_push;
  token_t      issue_kind;
  logic        issue_last;
  logic        issue_half;

  // READ TOKENS
  logic [3:0]  token_valid;         // per stage
  token_t      token_kind [4];
  logic [3:0]  token_last;
  logic [3:0]  token_half;
  logic [3:0]  token_spill;

  // RETURN
  logic [23:0] return_sample;
  logic [23:0] next_sample;
  logic [31:0] rprime;
  logic        push;
  logic [31:0] push_data;
  logic        push_last;

  // OUTPUT QUEUE
  logic [OUT_DEPTH-1:0][31:0] queue_data;
  logic [OUT_DEPTH-1:0]       queue_last;
  logic [2:0]  queue_wr;
  logic [2:0]  queue_rd;
  logic [3:0]  queue_count;
  logic        queue_clk;
  logic        out_load;
  logic        pop;

  // INBOUND
  logic        in_accept;
  logic        capture_valid;
  logic [31:0] capture_data;
  logic        skid_valid;
  logic [31:0] skid_data;
  logic        head_valid;
  logic [31:0] head_data;
  logic        head_take;
  logic        capture_move;
  logic [1:0]  in_occupancy;
  logic        in_phase_y;
  logic [11:0] in_count;
  logic        accept_phase_y;      // the next word taken from the engine is a Y word
  logic [11:0] accept_count;

  function automatic logic [15:0] sat16_add(input logic [15:0] a, input logic [15:0] b);
    logic [16:0] sum;
    sum = {a[15], a} + {b[15], b};
    if (sum[16] != sum[15])
      return sum[16] ? 16'h8000 : 16'h7fff;
    return sum[15:0];
  endfunction

  // a + b - c saturated to 12 bits and sign-extended to 16
  function automatic logic [15:0] spill_fix(input logic [11:0] a, input logic [11:0] b,
                                            input logic [15:0] c);
    logic [17:0] sum;
    sum = {{6{a[11]}}, a} + {{6{b[11]}}, b} - {{2{c[15]}}, c};
    if (sum[17] && !(&sum[16:11]))
      return 16'hf800;
    if (!sum[17] && (|sum[16:11]))
      return 16'h07ff;
    return {{4{sum[11]}}, sum[11:0]};
  endfunction

  // COMMAND
  assign cmd_ready = !busy;
  assign cmd_take  = cmd_valid && !busy;

  assign body_start = (cmd_base >= 13'(BUF_SAMPLES - HEADER_LEN)) ?
                      cmd_base - 13'(BUF_SAMPLES - HEADER_LEN) : cmd_base + 13'(HEADER_LEN);
  assign next_start = (cmd_base >= 13'(REUSE_LAG)) ?
                      cmd_base - 13'(REUSE_LAG) : cmd_base + 13'(FRAME_LEN);

  always_ff @(posedge clk) begin
    if (cmd_take) begin
      frame      <= cmd_frame;
      bank       <= cmd_bank;
      floor_hold <= cmd_floor;
      csi_hold   <= cmd_csi_shift;
    end
  end

  // OUTBOUND SEQUENCER
  // One read or zero word is issued per cycle. A word that goes to the engine is issued only
  // while the output queue has room for it, counting the reads in flight.
  assign credit_ok    = credits_used < 4'(OUT_DEPTH);
  assign in_spill     = out_count < 12'(SPILL_LEN);
  // WRITTEN CHECKS
  // Registered for the current body sample and the one after it, so the buffer request comes
  // from flops. Ingest only moves forward, so a check one cycle old is safe. After a jump of
  // out_count the checks are held off for one cycle.
  assign body_pos = 13'(HEADER_LEN) + {1'b0, out_count};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      body_now       <= 1'b0;
      body_after     <= 1'b0;
      next_now       <= 1'b0;
      next_after     <= 1'b0;
      checks_valid   <= 1'b0;
      count_advanced <= 1'b0;
    end else begin
      body_now       <= pos_written(wr_frame, wr_pos, frame, body_pos);
      body_after     <= pos_written(wr_frame, wr_pos, frame, body_pos + 13'd1);
      next_now       <= pos_written(wr_frame, wr_pos, frame + 16'd1, {1'b0, out_count});
      next_after     <= pos_written(wr_frame, wr_pos, frame + 16'd1, {1'b0, out_count} + 13'd1);
      checks_valid   <= out_state == OUT_BODY && !(issue && issue_last);
      count_advanced <= out_state == OUT_BODY && issue && issue_kind == TOKEN_BODY;
    end
  end

  assign body_written = checks_valid && (count_advanced ? body_after : body_now);
  assign next_written = checks_valid && (count_advanced ? next_after : next_now);

  always_comb begin
    ir_req     = 1'b0;
    ir_bank    = bank;
    ir_addr    = out_count[7:0];
    sb_req     = 1'b0;
    sb_addr    = body_index[12:1];
    issue      = 1'b0;
    issue_push = 1'b0;
    issue_kind = TOKEN_ZERO;
    issue_half = body_index[0];
    issue_last = out_count == 12'(BODY_LEN - 1);
    case (out_state)
      OUT_RESPONSE: begin
        if (out_count < 12'(TAPS)) begin
          ir_req     = credit_ok;
          issue      = ir_gnt;
          issue_kind = TOKEN_RESPONSE;
        end else begin
          issue      = credit_ok;
          issue_kind = TOKEN_ZERO;
        end
        issue_push = issue;
      end
      OUT_BODY: begin
        if (in_spill && spill_step == 2'd0) begin
          ir_req     = 1'b1;
          ir_bank    = !bank;
          issue      = ir_gnt;
          issue_kind = TOKEN_RPRIME;
        end else if (in_spill && spill_step == 2'd1) begin
          sb_req     = next_written;
          sb_addr    = next_index[12:1];
          issue      = sb_gnt;
          issue_kind = TOKEN_YPRIME;
          issue_half = next_index[0];
        end else begin
          sb_req     = body_written && credit_ok;
          issue      = sb_gnt;
          issue_kind = TOKEN_BODY;
          issue_push = issue;
        end
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_state   <= OUT_IDLE;
      out_count   <= '0;
      spill_step  <= '0;
      body_index  <= '0;
      next_index  <= '0;
      past_spill  <= 1'b0;
      stream_done <= 1'b0;
    end else begin
      stream_done <= 1'b0;
      if (cmd_take) begin
        out_state  <= OUT_RESPONSE;
        out_count  <= '0;
        spill_step <= '0;
        body_index <= body_start;
        next_index <= next_start;
        past_spill <= 1'b0;
      end else if (issue) begin
        case (out_state)
          OUT_RESPONSE: begin
            if (issue_last) begin
              out_state <= OUT_BODY;
              out_count <= '0;
            end else begin
              out_count <= out_count + 12'd1;
            end
          end
          OUT_BODY: begin
            if (issue_kind == TOKEN_RPRIME) begin
              spill_step <= 2'd1;
            end else if (issue_kind == TOKEN_YPRIME) begin
              spill_step <= 2'd2;
              next_index <= (next_index == 13'(BUF_SAMPLES - 1)) ? '0 : next_index + 13'd1;
            end else begin
              spill_step <= '0;
              body_index <= (body_index == 13'(BUF_SAMPLES - 1)) ? '0 : body_index + 13'd1;
              out_count  <= out_count + 12'd1;
              if (out_count == 12'(SPILL_LEN - 1))
                past_spill <= 1'b1;
              if (issue_last) begin
                out_state   <= OUT_IDLE;
                stream_done <= 1'b1;
              end
            end
          end
          default: begin
          end
        endcase
      end
    end
  end

  assign stream_active = out_state == OUT_BODY;
  assign body_ptr      = (out_state == OUT_BODY) ? out_count : '0;

  // READ TOKENS
  // Reads of both stores return exactly four cycles after the grant, so a token travels beside
  // each one and names the use of the returning word.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      token_valid <= '0;
    end else begin
      token_valid <= {token_valid[2:0], issue};
    end
  end

  always_ff @(posedge clk) begin
    token_kind[0]  <= issue_kind;
    token_kind[1]  <= token_kind[0];
    token_kind[2]  <= token_kind[1];
    token_kind[3]  <= token_kind[2];
    token_last     <= {token_last[2:0], issue_last && issue_push};
    token_half     <= {token_half[2:0], issue_half};
    token_spill    <= {token_spill[2:0], in_spill};
  end

  // RETURN
  assign return_sample = token_half[3] ? sb_rdata[47:24] : sb_rdata[23:0];

  always_ff @(posedge clk) begin
    if (token_valid[3] && token_kind[3] == TOKEN_RPRIME && ir_rvalid)
      rprime <= ir_rdata_tx2;
    if (token_valid[3] && token_kind[3] == TOKEN_YPRIME && sb_rvalid)
      next_sample <= return_sample;
  end

  always_comb begin
    push      = 1'b0;
    push_last = token_last[3];
    push_data = '0;
    if (token_valid[3]) begin
      case (token_kind[3])
        TOKEN_RESPONSE: begin
          push      = 1'b1;
          push_data = {sat16_add(ir_rdata_tx1[31:16], ir_rdata_tx2[31:16]),
                       sat16_add(ir_rdata_tx1[15:0], ir_rdata_tx2[15:0])};
        end
        TOKEN_ZERO: begin
          push = 1'b1;
        end
        TOKEN_BODY: begin
          push = 1'b1;
          if (token_spill[3])
            push_data = {spill_fix(return_sample[23:12], next_sample[23:12], rprime[31:16]),
                         spill_fix(return_sample[11:0], next_sample[11:0], rprime[15:0])};
          else
            push_data = {{4{return_sample[23]}}, return_sample[23:12],
                         {4{return_sample[11]}}, return_sample[11:0]};
        end
        default: begin
        end
      endcase
    end
  end

  // OUTPUT QUEUE
  clock_gate u_queue_gate (
    .clk     (clk),
    .en      (push),
    .scan_en (scan_en),
    .gclk    (queue_clk)
  );

  always_ff @(posedge queue_clk) begin
    queue_data[queue_wr] <= push_data;
    queue_last[queue_wr] <= push_last;
  end

  // The engine's ready goes straight to the output register's enable.
  assign out_load = !fft_out_valid || fft_out_ready;
  assign pop      = out_load && (queue_count != '0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_wr     <= '0;
      queue_rd     <= '0;
      queue_count  <= '0;
      credits_used <= '0;
    end else begin
      if (push)
        queue_wr <= queue_wr + 3'd1;
      if (pop)
        queue_rd <= queue_rd + 3'd1;
      queue_count  <= queue_count + 4'(push) - 4'(pop);
      credits_used <= credits_used + 4'(issue_push) - 4'(pop);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fft_out_valid <= 1'b0;
      fft_out_data  <= '0;
      fft_out_last  <= 1'b0;
    end else if (out_load) begin
      fft_out_valid <= queue_count != '0;
      fft_out_data  <= queue_data[queue_rd];
      fft_out_last  <= queue_count != '0 && queue_last[queue_rd];
    end
  end

  // INBOUND CAPTURE
  // fft_in_ready is registered, so one more word may arrive after the head stalls. It waits in
  // the skid register, and Y words skip the skid whenever it is empty to keep the latency at one
  // cycle.
  assign in_accept = fft_in_valid && fft_in_ready;

  always_ff @(posedge clk) begin
    if (in_accept)
      capture_data <= fft_in_data;
  end

  assign head_valid   = skid_valid || capture_valid;
  assign head_data    = skid_valid ? skid_data : capture_data;
  assign capture_move = capture_valid && skid_valid == head_take;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
      skid_valid    <= 1'b0;
    end else begin
      if (in_accept)
        capture_valid <= 1'b1;
      else if (!skid_valid && head_take)
        capture_valid <= 1'b0;
      else if (capture_move)
        capture_valid <= 1'b0;
      if (skid_valid && head_take)
        skid_valid <= capture_valid;
      else if (!skid_valid && capture_valid && !head_take)
        skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (skid_valid ? head_take : (capture_valid && !head_take))
      skid_data <= capture_data;
  end

  assign in_occupancy = {1'b0, capture_valid} + {1'b0, skid_valid};


  // A Y word is taken only while the equalizer can take one, so that no Y word waits here for
  // the equalizer's H prefetch and the latency to the demapper stays within its budget.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accept_phase_y <= 1'b0;
      accept_count   <= '0;
    end else if (in_accept) begin
      if (accept_count == 12'(BODY_LEN - 1)) begin
        accept_count   <= '0;
        accept_phase_y <= !accept_phase_y;
      end else begin
        accept_count <= accept_count + 12'd1;
      end
    end
  end

  // The ready register's next value is prepared from flops for both outcomes of the handshake, so
  // fft_in_valid only selects between them and stays within its input budget.
  logic [1:0] occupancy_idle;
  logic [1:0] occupancy_taken;
  logic       ready_idle;
  logic       ready_taken;

  assign occupancy_idle  = in_occupancy - {1'b0, head_take};
  assign occupancy_taken = in_occupancy + 2'd1 - {1'b0, head_take};
  assign ready_idle      = occupancy_idle < 2'd2 && (!accept_phase_y || y_ready);
  assign ready_taken     = occupancy_taken < 2'd2 &&
                           (accept_count == 12'(BODY_LEN - 1) ? (accept_phase_y || y_ready)
                                                              : (!accept_phase_y || y_ready));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      fft_in_ready <= 1'b0;
    else
      fft_in_ready <= in_accept ? ready_taken : ready_idle;
  end

  // H AND Y
  assign eqs_wr_req  = head_valid && !in_phase_y;
  assign eqs_wr_addr = in_count[11:1];
  assign eqs_wr_mask = in_count[0] ? 2'b10 : 2'b01;
  assign eqs_wr_data = {head_data, head_data};

  assign y_valid = head_valid && in_phase_y;
  assign y_data  = head_data;
  assign y_last  = in_count == 12'(BODY_LEN - 1);

  assign head_take = in_phase_y ? (y_valid && y_ready) : (eqs_wr_req && eqs_wr_gnt);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_phase_y   <= 1'b0;
      in_count     <= '0;
      h_done       <= 1'b0;
      busy         <= 1'b0;
      eq_floor     <= '0;
      eq_csi_shift <= '0;
    end else begin
      h_done <= 1'b0;
      if (cmd_take)
        busy <= 1'b1;
      if (head_take) begin
        if (in_count == 12'(BODY_LEN - 1)) begin
          in_count   <= '0;
          in_phase_y <= !in_phase_y;
          if (in_phase_y) begin
            busy <= 1'b0;
          end else begin
            h_done       <= 1'b1;
            eq_floor     <= floor_hold;
            eq_csi_shift <= csi_hold;
          end
        end else begin
          in_count <= in_count + 12'd1;
        end
      end
    end
  end

endmodule
