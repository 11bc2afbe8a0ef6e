// Passes A and B: header response rebuild and body spill removal.
module tail_canceller
  import harwich_sfn_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // COMMAND
  input  logic        cmd_valid,
  output logic        cmd_ready,
  input  logic        cmd_pass_b,   // 0: pass A, 1: pass B
  input  logic [12:0] cmd_base,
  input  logic        cmd_bank,
  input  logic        cmd_tx2_neg,
  output logic        done,

  // SAMPLE BUFFER PORT
  output logic        sb_req,
  output logic        sb_we,
  output logic [11:0] sb_addr,
  output logic [1:0]  sb_mask,
  output logic [47:0] sb_wdata,
  input  logic        sb_gnt,
  input  logic        sb_rvalid,
  input  logic [47:0] sb_rdata,

  // IR STORE PORT
  output logic        ir_req,
  output logic        ir_bank,
  output logic [7:0]  ir_addr,
  input  logic        ir_gnt,
  input  logic        ir_rvalid,
  input  logic [31:0] ir_rdata_tx1,
  input  logic [31:0] ir_rdata_tx2
);

  localparam logic [7:0]  LAST_PAIR  = 8'(SPILL_LEN - 1);
  localparam logic [9:0]  CHIP_LAST  = 10'(HEADER_LEN - 1);
  localparam logic [12:0] BODY_SHIFT = 13'(HEADER_LEN);
  localparam logic [12:0] BUF_LAST   = 13'(BUF_SAMPLES - 1);

  // CLOCK GATE
  logic gclk;
  logic busy;
  logic accept;

  clock_gate u_clock_gate (
    .clk     (clk),
    .en      (busy | cmd_valid | done),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  // COMMAND
  logic pass_b;
  logic tx2_neg;
  logic finish;

  assign cmd_ready = !busy;
  assign accept    = cmd_valid && !busy;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      busy    <= 1'b0;
      pass_b  <= 1'b0;
      tx2_neg <= 1'b0;
      ir_bank <= 1'b0;
      done    <= 1'b0;
    end else begin
      done <= finish;
      if (accept) begin
        busy    <= 1'b1;
        pass_b  <= cmd_pass_b;
        tx2_neg <= cmd_tx2_neg;
        ir_bank <= cmd_bank;
      end else if (finish) begin
        busy <= 1'b0;
      end
    end
  end

  // TAP ISSUE
  // Pair n computes outputs n and n + 1 and starts at tap k = n + 1. Pass A walks k down to 0 with chip
  // index n + 1 - k for the odd output, pass B walks k up to 255 with chip index 945 + n - k for the even
  // output. The other output's chip is the one of the previous tap, and zero at the first tap.
  logic [7:0] pair;
  logic [9:0] chip_index;
  logic       first_tap;
  logic       waiting;
  logic [1:0] credits;
  logic       tap_last;
  logic       tap_taken;
  logic       pair_start;
  logic       can_start;
  logic       pop;
  logic [7:0] next_pair;

  assign tap_last  = pass_b ? (ir_addr == 8'd255) : (ir_addr == 8'd0);
  assign tap_taken = ir_req && ir_gnt;
  assign next_pair = pair + 8'd2;

  // A pair is counted from its first tap request until its sums leave the result register, and at most
  // two are counted: one waits in the result register and one in the accumulators.
  assign can_start  = (credits != 2'd2) || pop;
  assign pair_start = can_start && (pair != LAST_PAIR) && ((tap_taken && tap_last) || waiting);

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      ir_req     <= 1'b0;
      ir_addr    <= 8'd0;
      pair       <= 8'd0;
      chip_index <= 10'd0;
      first_tap  <= 1'b0;
      waiting    <= 1'b0;
      credits    <= 2'd0;
    end else begin
      credits <= credits + {1'b0, accept | pair_start} - {1'b0, pop};
      if (accept) begin
        ir_req     <= 1'b1;
        ir_addr    <= 8'd1;
        pair       <= 8'd0;
        chip_index <= cmd_pass_b ? CHIP_LAST : 10'd0;
        first_tap  <= 1'b1;
        waiting    <= 1'b0;
      end else if (pair_start) begin
        ir_req     <= 1'b1;
        ir_addr    <= next_pair + 8'd1;
        pair       <= next_pair;
        chip_index <= pass_b ? CHIP_LAST : 10'd0;
        first_tap  <= 1'b1;
        waiting    <= 1'b0;
      end else if (tap_taken) begin
        if (tap_last) begin
          ir_req  <= 1'b0;
          waiting <= pair != LAST_PAIR;
        end
        ir_addr    <= pass_b ? ir_addr + 8'd1 : ir_addr - 8'd1;
        chip_index <= pass_b ? chip_index - 10'd1 : chip_index + 10'd1;
        first_tap  <= 1'b0;
      end
    end
  end

  // CHIPS
  logic [3:0] chips_now;
  logic [3:0] chips_last;
  logic [3:0] chips_other;
  logic [3:0] chips_even;
  logic [3:0] chips_odd;

  pn_gen u_chips (
    .index     ({2'b00, chip_index}),
    .tx2_neg   (tx2_neg),
    .chip1_on  (chips_now[0]),
    .chip1_neg (chips_now[1]),
    .chip2_on  (chips_now[2]),
    .chip2_neg (chips_now[3])
  );

  always_ff @(posedge gclk) begin
    if (tap_taken)
      chips_last <= chips_now;
  end

  assign chips_other = first_tap ? 4'd0 : chips_last;
  assign chips_even  = pass_b ? chips_now : chips_other;
  assign chips_odd   = pass_b ? chips_other : chips_now;

  // CHIP PIPELINE
  // Chips and flags of the tap requested in a cycle move one stage a cycle, so they meet the tap data
  // exactly RD_LATENCY cycles after its grant, where ir_rvalid qualifies them.
  logic [9:0] chip_pipe [RD_LATENCY];
  logic [9:0] tap_flags;

  always_ff @(posedge gclk) begin
    chip_pipe[0] <= {first_tap, tap_last, chips_odd, chips_even};
    for (int stage = 1; stage < RD_LATENCY; stage++)
      chip_pipe[stage] <= chip_pipe[stage - 1];
  end

  assign tap_flags = chip_pipe[RD_LATENCY - 1];

  // MAC LANES
  // The tap data enter the pre-adders straight from the IR store's output registers.
  logic        term_valid;
  logic        term_first;
  logic        term_last;
  logic        sum_ready;
  logic [12:0] sum_even_i;
  logic [12:0] sum_even_q;
  logic [12:0] sum_odd_i;
  logic [12:0] sum_odd_q;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      term_valid <= 1'b0;
      term_first <= 1'b0;
      term_last  <= 1'b0;
      sum_ready  <= 1'b0;
    end else begin
      term_valid <= ir_rvalid;
      term_first <= tap_flags[9];
      term_last  <= tap_flags[8];
      sum_ready  <= term_valid && term_last;
    end
  end

  mac_lane u_lane_even (
    .clk       (gclk),
    .tap1      (ir_rdata_tx1),
    .tap2      (ir_rdata_tx2),
    .chip1_on  (tap_flags[0]),
    .chip1_neg (tap_flags[1]),
    .chip2_on  (tap_flags[2]),
    .chip2_neg (tap_flags[3]),
    .acc_en    (term_valid),
    .acc_load  (term_first),
    .sum_i     (sum_even_i),
    .sum_q     (sum_even_q)
  );

  mac_lane u_lane_odd (
    .clk       (gclk),
    .tap1      (ir_rdata_tx1),
    .tap2      (ir_rdata_tx2),
    .chip1_on  (tap_flags[4]),
    .chip1_neg (tap_flags[5]),
    .chip2_on  (tap_flags[6]),
    .chip2_neg (tap_flags[7]),
    .acc_en    (term_valid),
    .acc_load  (term_first),
    .sum_i     (sum_odd_i),
    .sum_q     (sum_odd_q)
  );

  // RESULT REGISTER
  // A finished pair whose sums cannot move on yet stays in the accumulators (held). The next pair's first
  // term cannot reach them before the result register is popped, because of the credit count.
  logic [51:0] result;
  logic        result_full;
  logic        held;
  logic        push;

  assign push = (sum_ready || held) && (!result_full || pop);

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      result_full <= 1'b0;
      held        <= 1'b0;
    end else begin
      result_full <= push || (result_full && !pop);
      held        <= (sum_ready || held) && !push;
    end
  end

  always_ff @(posedge gclk) begin
    if (push)
      result <= {sum_odd_i, sum_odd_q, sum_even_i, sum_even_q};
  end

  // WRITE-BACK
  // Each pair is read (pass B only) and written one sample at a time with a half mask. Body reads are
  // issued before the pair's sums are ready.
  localparam logic [1:0] READ_EVEN  = 2'd0;
  localparam logic [1:0] READ_ODD   = 2'd1;
  localparam logic [1:0] WRITE_EVEN = 2'd2;
  localparam logic [1:0] WRITE_ODD  = 2'd3;

  logic [7:0]  write_pair;
  logic [1:0]  op;
  logic [1:0]  op_now;
  logic [12:0] slot_even;
  logic [12:0] slot_odd;
  logic [1:0]  reads_back;
  logic [23:0] body_even;
  logic [23:0] body_odd;
  logic        has_odd;
  logic        op_taken;
  logic        pair_written;
  logic        op_ready;
  logic [12:0] start_even;
  logic [12:0] start_odd;

  assign has_odd      = write_pair != LAST_PAIR;
  assign op_taken     = sb_req && sb_gnt;
  assign pair_written = op_taken && (op == WRITE_ODD || (op == WRITE_EVEN && !has_odd));
  assign pop          = pair_written;
  assign finish       = pair_written && !has_odd;

  always_comb begin
    op_now = op;
    if (op_taken) begin
      case (op)
        READ_EVEN: op_now = has_odd ? READ_ODD : WRITE_EVEN;
        READ_ODD:  op_now = WRITE_EVEN;
        default:   op_now = WRITE_ODD;
      endcase
    end
  end

  always_comb begin
    case (op_now)
      WRITE_EVEN: op_ready = result_full && (!pass_b || reads_back != 2'd0);
      WRITE_ODD:  op_ready = result_full && (!pass_b || reads_back == 2'd2);
      default:    op_ready = 1'b1;
    endcase
  end

  // first buffer slots of the pass
  function automatic logic [12:0] wrap(input logic [13:0] index);
    return (index > {1'b0, BUF_LAST}) ? 13'(index - 14'(BUF_SAMPLES)) : index[12:0];
  endfunction

  assign start_even = wrap({1'b0, cmd_base} + (cmd_pass_b ? {1'b0, BODY_SHIFT} : 14'd0));
  assign start_odd  = wrap({1'b0, start_even} + 14'd1);

  // corrected samples
  function automatic logic [11:0] saturate(input logic [13:0] value);
    if (value[13:11] != {3{value[13]}})
      return value[13] ? 12'h800 : 12'h7ff;
    return value[11:0];
  endfunction

  function automatic logic [11:0] correct(input logic body_pass, input logic [11:0] body, input logic [12:0] term);
    logic [13:0] wide_term;
    wide_term = {term[12], term};
    if (body_pass)
      return saturate({{2{body[11]}}, body} - wide_term);
    return saturate(wide_term);
  endfunction

  logic [25:0] head_lane;
  logic [23:0] head_body;
  logic [23:0] sample;
  logic [12:0] slot_now;

  assign head_lane = (op_now == WRITE_ODD) ? result[51:26] : result[25:0];
  assign head_body = (op_now == WRITE_ODD) ? body_odd : body_even;
  assign sample    = {correct(pass_b, head_body[23:12], head_lane[25:13]), correct(pass_b, head_body[11:0], head_lane[12:0])};
  assign slot_now  = op_now[0] ? slot_odd : slot_even;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      sb_req     <= 1'b0;
      sb_we      <= 1'b0;
      sb_addr    <= 12'd0;
      sb_mask    <= 2'd0;
      sb_wdata   <= 48'd0;
      op         <= READ_EVEN;
      write_pair <= 8'd0;
      slot_even  <= 13'd0;
      slot_odd   <= 13'd0;
      reads_back <= 2'd0;
    end else begin
      if (accept) begin
        op         <= cmd_pass_b ? READ_EVEN : WRITE_EVEN;
        write_pair <= 8'd0;
        slot_even  <= start_even;
        slot_odd   <= start_odd;
        reads_back <= 2'd0;
      end else if (pair_written) begin
        sb_req     <= 1'b0;
        op         <= pass_b ? READ_EVEN : WRITE_EVEN;
        write_pair <= write_pair + 8'd2;
        slot_even  <= wrap({1'b0, slot_even} + 14'd2);
        slot_odd   <= wrap({1'b0, slot_odd} + 14'd2);
        reads_back <= 2'd0;
      end else begin
        if (sb_rvalid)
          reads_back <= reads_back + 2'd1;
        if (busy && (!sb_req || sb_gnt)) begin
          sb_req   <= op_ready;
          op       <= op_now;
          sb_we    <= op_now[1];
          sb_addr  <= slot_now[12:1];
          sb_mask  <= slot_now[0] ? 2'b10 : 2'b01;
          sb_wdata <= {sample, sample};
        end
      end
    end
  end

  // body samples, picked from their half of the word
  always_ff @(posedge gclk) begin
    if (sb_rvalid && reads_back == 2'd0)
      body_even <= slot_even[0] ? sb_rdata[47:24] : sb_rdata[23:0];
    if (sb_rvalid && reads_back != 2'd0)
      body_odd <= slot_odd[0] ? sb_rdata[47:24] : sb_rdata[23:0];
  end

endmodule
