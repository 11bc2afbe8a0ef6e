// Frame scheduler with two frame-context slots and the core status.
module frame_ctrl
  import harwich_sfn_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // CONFIGURATION, CORE COPY
  input  logic        cfg_tx2_neg,
  input  logic        cfg_one_iter,
  input  logic [15:0] cfg_floor,
  input  logic [4:0]  cfg_csi_shift,

  // INGEST
  input  logic        locked,
  input  logic [15:0] wr_frame,
  input  logic [12:0] wr_pos,
  input  logic        hold_event,
  input  logic        sof_event,
  output logic        rel_valid,
  output logic [15:0] rel_frame,
  output logic [12:0] rel_pos,

  // CORRELATOR
  output logic        cb_cmd_valid,
  input  logic        cb_cmd_ready,
  output logic        cb_cmd_passc,
  output logic [12:0] cb_cmd_base,
  output logic        cb_cmd_bank,
  output logic        cb_cmd_tx2_neg,
  input  logic        cb_done,

  // TAIL CANCELLER
  output logic        tc_cmd_valid,
  input  logic        tc_cmd_ready,
  output logic        tc_cmd_pass_b,
  output logic [12:0] tc_cmd_base,
  output logic        tc_cmd_bank,
  output logic        tc_cmd_tx2_neg,
  input  logic        tc_done,

  // FFT LINK
  output logic        fl_cmd_valid,
  input  logic        fl_cmd_ready,
  output logic [15:0] fl_cmd_frame,
  output logic [12:0] fl_cmd_base,
  output logic        fl_cmd_bank,
  output logic [15:0] fl_cmd_floor,
  output logic [4:0]  fl_cmd_csi_shift,
  input  logic        fl_stream_active,
  input  logic [11:0] fl_body_ptr,
  input  logic        fl_past_spill,
  input  logic        fl_stream_done,

  // EQUALIZER
  input  logic        eq_frame_done,

  // STATUS
  input  logic        status_clear_pulse,
  output logic [17:0] status            // [15:0] frames, [16] hold, [17] sof lost
);

  typedef enum logic [3:0] {
    WAIT_HEADER,
    CORR1_ISSUE,
    CORR1_WAIT,
    PASSA_ISSUE,
    PASSA_WAIT,
    CORR2_ISSUE,
    CORR2_WAIT,
    FINISH,
    STREAM_ISSUE
  } step_t;

  // FRAME IN PROGRESS
  step_t       step;
  logic [15:0] frame;               // frame whose correlations and passes A and B run
  logic [12:0] frame_base;
  logic [12:0] following_base;
  logic        first_frame;         // no pass C ran for this frame: its context is not loaded yet
  logic        previous_clear;      // the previous frame's stream is past body sample 254
  logic        last_corr_done;
  logic        passb_issued;
  logic        passb_done;
  logic        passc_issued;
  logic        passc_done;
  logic        header_complete;
  logic        spill_written;
  logic        cur;                 // slot of the frame in progress, its bank

  // CONTEXT SLOTS
  // Slot b holds the frame of bank b, so the slot index is the frame number's bit 0.
  (* keep *) logic tx2_sign_load;
  (* keep *) logic load_frame_odd;     // frame number bit 0 of the context being loaded
  logic [1:0]        slot_load;
  logic [15:0]       load_frame;
  logic [12:0]       load_base;
  logic [1:0][15:0]  slot_frame;
  logic [1:0][12:0]  slot_base;
  logic [1:0]        slot_tx2_neg;
  logic [1:0]        slot_one_iter;
  logic [1:0][15:0]  slot_floor;
  logic [1:0][4:0]   slot_csi_shift;

  // RELEASE POINT
  logic [15:0] oldest;
  logic        oldest_corr_done;

  // STATUS
  logic [15:0] frames_done;
  logic        hold_seen;
  logic        sof_lost;

  assign cur = frame[0];

  assign header_complete = pos_written(wr_frame, wr_pos, frame, 13'(HEADER_LEN - 1));
  assign spill_written   = pos_written(wr_frame, wr_pos, frame, 13'(HEADER_LEN + SPILL_LEN - 1));

  // (4725 F) mod 5120 for the frame after this one
  assign following_base = (frame_base >= 13'(REUSE_LAG)) ?
                          frame_base - 13'(REUSE_LAG) : frame_base + 13'(FRAME_LEN);

  // CONTEXT LOAD
  // The first frame after lock loads its own context when its first correlation is due. Every
  // later frame is loaded when pass C for it starts.
  assign tx2_sign_load = cfg_tx2_neg;

  assign load_frame_odd = load_frame[0];

  always_comb begin
    slot_load  = '0;
    load_frame = frame;
    load_base  = frame_base;
    if (step == WAIT_HEADER && first_frame && locked && header_complete && previous_clear) begin
      slot_load[cur] = 1'b1;
    end else if (step == FINISH && !passc_issued) begin
      slot_load[!cur] = 1'b1;
      load_frame      = frame + 16'd1;
      load_base       = following_base;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_frame     <= '0;
      slot_base      <= '0;
      slot_tx2_neg   <= '0;
      slot_one_iter  <= '0;
      slot_floor     <= '0;
      slot_csi_shift <= '0;
    end else begin
      for (int s = 0; s < 2; s++) begin
        slot_tx2_neg[s] <= slot_load[s] ? tx2_sign_load : slot_tx2_neg[s];
        if (slot_load[s]) begin
          slot_frame[s]     <= load_frame;
          slot_base[s]      <= load_base;
          slot_one_iter[s]  <= cfg_one_iter;
          slot_floor[s]     <= cfg_floor;
          slot_csi_shift[s] <= cfg_csi_shift;
        end
      end
    end
  end

  // SCHEDULE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step           <= WAIT_HEADER;
      frame          <= '0;
      frame_base     <= '0;
      first_frame    <= 1'b1;
      previous_clear <= 1'b1;
      last_corr_done <= 1'b0;
      passb_issued   <= 1'b0;
      passb_done     <= 1'b0;
      passc_issued   <= 1'b0;
      passc_done     <= 1'b0;
      cb_cmd_valid   <= 1'b0;
      cb_cmd_passc   <= 1'b0;
      cb_cmd_base    <= '0;
      cb_cmd_bank    <= 1'b0;
      cb_cmd_tx2_neg <= 1'b0;
      tc_cmd_valid   <= 1'b0;
      tc_cmd_pass_b  <= 1'b0;
      tc_cmd_base    <= '0;
      tc_cmd_bank    <= 1'b0;
      tc_cmd_tx2_neg <= 1'b0;
      fl_cmd_valid   <= 1'b0;
      fl_cmd_frame   <= '0;
      fl_cmd_base    <= '0;
      fl_cmd_bank    <= 1'b0;
      fl_cmd_floor   <= '0;
      fl_cmd_csi_shift <= '0;
    end else begin
      if (cb_cmd_valid && cb_cmd_ready)
        cb_cmd_valid <= 1'b0;
      if (tc_cmd_valid && tc_cmd_ready)
        tc_cmd_valid <= 1'b0;
      if (fl_cmd_valid && fl_cmd_ready)
        fl_cmd_valid <= 1'b0;

      // fl_past_spill still shows the previous frame while a stream command is pending
      if (fl_past_spill && !fl_cmd_valid)
        previous_clear <= 1'b1;

      case (step)
        WAIT_HEADER: begin
          if (locked && header_complete && previous_clear) begin
            step        <= CORR1_ISSUE;
            first_frame <= 1'b0;
          end
        end

        CORR1_ISSUE, CORR2_ISSUE: begin
          cb_cmd_valid   <= 1'b1;
          cb_cmd_passc   <= 1'b0;
          cb_cmd_base    <= slot_base[cur];
          cb_cmd_bank    <= cur;
          cb_cmd_tx2_neg <= slot_tx2_neg[cur];
          if (step == CORR1_ISSUE)
            step <= CORR1_WAIT;
          else
            step <= CORR2_WAIT;
        end

        CORR1_WAIT: begin
          if (cb_done) begin
            if (slot_one_iter[cur]) begin
              step           <= FINISH;
              last_corr_done <= 1'b1;
            end else begin
              step <= PASSA_ISSUE;
            end
          end
        end

        PASSA_ISSUE: begin
          tc_cmd_valid   <= 1'b1;
          tc_cmd_pass_b  <= 1'b0;
          tc_cmd_base    <= slot_base[cur];
          tc_cmd_bank    <= cur;
          tc_cmd_tx2_neg <= slot_tx2_neg[cur];
          step           <= PASSA_WAIT;
        end

        PASSA_WAIT: begin
          if (tc_done)
            step <= CORR2_ISSUE;
        end

        CORR2_WAIT: begin
          if (cb_done) begin
            step           <= FINISH;
            last_corr_done <= 1'b1;
          end
        end

        FINISH: begin
          // pass B of this frame and pass C for the next one run together
          if (!passb_issued && spill_written) begin
            passb_issued   <= 1'b1;
            tc_cmd_valid   <= 1'b1;
            tc_cmd_pass_b  <= 1'b1;
            tc_cmd_base    <= slot_base[cur];
            tc_cmd_bank    <= cur;
            tc_cmd_tx2_neg <= slot_tx2_neg[cur];
          end
          if (passb_issued && tc_done)
            passb_done <= 1'b1;

          if (!passc_issued) begin
            passc_issued   <= 1'b1;
            cb_cmd_valid   <= 1'b1;
            cb_cmd_passc   <= 1'b1;
            cb_cmd_base    <= following_base;
            cb_cmd_bank    <= cur;
            cb_cmd_tx2_neg <= tx2_sign_load;
          end
          if (passc_issued && cb_done)
            passc_done <= 1'b1;

          if (passb_done && passc_done)
            step <= STREAM_ISSUE;
        end

        STREAM_ISSUE: begin
          if (!fl_cmd_valid && fl_cmd_ready) begin
            fl_cmd_valid     <= 1'b1;
            fl_cmd_frame     <= slot_frame[cur];
            fl_cmd_base      <= slot_base[cur];
            fl_cmd_bank      <= cur;
            fl_cmd_floor     <= slot_floor[cur];
            fl_cmd_csi_shift <= slot_csi_shift[cur];

            step           <= WAIT_HEADER;
            frame          <= frame + 16'd1;
            frame_base     <= following_base;
            previous_clear <= 1'b0;
            last_corr_done <= 1'b0;
            passb_issued   <= 1'b0;
            passb_done     <= 1'b0;
            passc_issued   <= 1'b0;
            passc_done     <= 1'b0;
          end
        end

        default: begin
          step <= WAIT_HEADER;
        end
      endcase
    end
  end

  // RELEASE POINT
  // Before its last correlation ends the oldest frame keeps its whole header; after that only
  // the body from the next sample that the stream will read.
  assign oldest_corr_done = (oldest != frame) || last_corr_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      oldest    <= '0;
      rel_valid <= 1'b0;
      rel_frame <= '0;
      rel_pos   <= '0;
    end else begin
      if (fl_stream_done)
        oldest <= oldest + 16'd1;
      rel_valid <= locked;
      // hold the point for the cycle in which the stream ends, because body_ptr no longer counts
      if (fl_stream_done) begin
        rel_frame <= rel_frame;
        rel_pos   <= rel_pos;
      end else if (!oldest_corr_done) begin
        rel_frame <= oldest;
        rel_pos   <= '0;
      end else begin
        rel_frame <= oldest;
        rel_pos   <= 13'(HEADER_LEN) + (fl_stream_active ? {1'b0, fl_body_ptr} : 13'd0);
      end
    end
  end

  // STATUS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frames_done <= '0;
      hold_seen   <= 1'b0;
      sof_lost    <= 1'b0;
    end else begin
      if (eq_frame_done)
        frames_done <= frames_done + 16'd1;
      if (hold_event)
        hold_seen <= 1'b1;
      else if (status_clear_pulse)
        hold_seen <= 1'b0;
      if (sof_event)
        sof_lost <= 1'b1;
      else if (status_clear_pulse)
        sof_lost <= 1'b0;
    end
  end

  assign status = {sof_lost, hold_seen, frames_done};

endmodule
