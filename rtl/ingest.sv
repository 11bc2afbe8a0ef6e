// Front-end sample intake: frame lock, sample packing and buffer writes.
module ingest
  import harwich_sfn_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // FRONT END
  input  logic        fe_valid,
  output logic        fe_ready,
  input  logic [23:0] fe_data,
  input  logic        fe_sof,

  // RELEASE POINT
  input  logic        rel_valid,    // low: no sample is held, every slot is free
  input  logic [15:0] rel_frame,
  input  logic [12:0] rel_pos,

  // PROGRESS
  output logic        locked,
  output logic [15:0] wr_frame,     // next sample to be written
  output logic [12:0] wr_pos,
  output logic        hold_event,
  output logic        sof_event,

  // SAMPLE BUFFER WRITE PORT
  output logic        sb_req,
  output logic [11:0] sb_addr,
  output logic [1:0]  sb_mask,
  output logic [47:0] sb_wdata,
  input  logic        sb_gnt
);

  localparam int QUEUE_SLOTS = 3;   // capture register and two skid entries

  logic        accept;
  logic        capture_valid;
  logic [23:0] capture_data;
  logic        capture_sof;
  logic        capture_move;

  logic        head_valid;
  logic [23:0] head_data;
  logic        head_sof;
  logic        tail_valid;
  logic [23:0] tail_data;
  logic        tail_sof;
  logic        head_pop;
  logic        skid_clk;

  logic [1:0]  occupancy;
  logic [1:0]  occupancy_next;

  logic [15:0] victim_frame;
  logic [12:0] victim_pos;
  logic [12:0] buf_index;
  logic        slot_free;
  logic [15:0] victim_frame_next;
  logic [12:0] victim_pos_next;
  logic        free_now;            // the current victim lies before the release point
  logic        free_after;          // the victim after it does
  logic        advanced;            // a sample was written in the previous cycle
  logic        writable;
  logic        write_done;
  logic        drop;
  logic        refused;
  logic        holding;             // a refusal was seen and the backlog has not drained

  // CAPTURE
  assign accept = fe_valid && fe_ready;

  always_ff @(posedge clk) begin
    if (accept) begin
      capture_data <= fe_data;
      capture_sof  <= fe_sof;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      capture_valid <= 1'b0;
    else if (accept)
      capture_valid <= 1'b1;
    else if (capture_move)
      capture_valid <= 1'b0;
  end

  // SKID QUEUE
  // The capture register only moves on when a skid entry is free, so a sample taken in the cycle
  // in which fe_ready falls is kept.
  assign capture_move = capture_valid && (!tail_valid || head_pop);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      tail_valid <= 1'b0;
    end else begin
      if (head_pop) begin
        head_valid <= tail_valid || capture_move;
        tail_valid <= tail_valid && capture_move;
      end else if (capture_move) begin
        head_valid <= 1'b1;
        tail_valid <= head_valid;
      end
    end
  end

  clock_gate u_skid_gate (
    .clk     (clk),
    .en      (capture_move || head_pop),
    .scan_en (scan_en),
    .gclk    (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    if (head_pop) begin
      if (tail_valid) begin
        head_data <= tail_data;
        head_sof  <= tail_sof;
      end else if (capture_move) begin
        head_data <= capture_data;
        head_sof  <= capture_sof;
      end
      if (tail_valid && capture_move) begin
        tail_data <= capture_data;
        tail_sof  <= capture_sof;
      end
    end else if (capture_move) begin
      if (head_valid) begin
        tail_data <= capture_data;
        tail_sof  <= capture_sof;
      end else begin
        head_data <= capture_data;
        head_sof  <= capture_sof;
      end
    end
  end

  // READY
  assign occupancy = {1'b0, capture_valid} + {1'b0, head_valid} + {1'b0, tail_valid};

  always_comb begin
    occupancy_next = occupancy;
    if (accept)
      occupancy_next = occupancy_next + 2'd1;
    if (head_pop)
      occupancy_next = occupancy_next - 2'd1;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      fe_ready <= 1'b0;
    else
      fe_ready <= occupancy_next < 2'(QUEUE_SLOTS);
  end

  // SLOT CHECK
  // victim_frame/victim_pos is the sample 5,120 places before the next one to be written, whose
  // slot that write reuses. The check is registered for the current victim and the one after
  // it, so the buffer request comes from flops. The release point only moves forward while
  // locked, so a check one cycle old can only refuse, never admit, too early.
  assign victim_pos_next   = (victim_pos == 13'(FRAME_LEN - 1)) ? 13'd0 : victim_pos + 13'd1;
  assign victim_frame_next = (victim_pos == 13'(FRAME_LEN - 1)) ? victim_frame + 16'd1 : victim_frame;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      free_now   <= 1'b0;
      free_after <= 1'b0;
      advanced   <= 1'b0;
    end else begin
      free_now   <= !rel_valid || pos_before(victim_frame, victim_pos, rel_frame, rel_pos);
      free_after <= !rel_valid || pos_before(victim_frame_next, victim_pos_next, rel_frame, rel_pos);
      advanced   <= write_done;
    end
  end

  assign slot_free = advanced ? free_after : free_now;
  assign writable  = head_valid && (locked || head_sof);
  assign drop      = head_valid && !locked && !head_sof;
  assign refused   = writable && !slot_free;

  assign sb_req     = writable && slot_free;
  assign sb_addr    = buf_index[12:1];
  assign sb_mask    = buf_index[0] ? 2'b10 : 2'b01;
  assign sb_wdata   = {head_data, head_data};
  assign write_done = sb_req && sb_gnt;
  assign head_pop   = drop || write_done;

  // POSITION COUNTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      locked       <= 1'b0;
      wr_frame     <= 16'd0;
      wr_pos       <= 13'd0;
      victim_frame <= 16'hfffe;
      victim_pos   <= 13'(FRAME_LEN - REUSE_LAG);
      buf_index    <= 13'd0;
    end else if (write_done) begin
      locked <= 1'b1;
      if (wr_pos == 13'(FRAME_LEN - 1)) begin
        wr_pos   <= 13'd0;
        wr_frame <= wr_frame + 16'd1;
      end else begin
        wr_pos <= wr_pos + 13'd1;
      end
      victim_pos   <= victim_pos_next;
      victim_frame <= victim_frame_next;
      if (buf_index == 13'(BUF_SAMPLES - 1))
        buf_index <= 13'd0;
      else
        buf_index <= buf_index + 13'd1;
    end
  end

  // EVENTS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sof_event  <= 1'b0;
      hold_event <= 1'b0;
      holding    <= 1'b0;
    end else begin
      sof_event  <= write_done && locked && (head_sof != (wr_pos == 13'd0));
      hold_event <= refused && !holding;
      if (refused)
        holding <= 1'b1;
      else if (occupancy == 2'd0)
        holding <= 1'b0;
    end
  end

endmodule
