// One-tap equalizer: Y conj(H) over |H|^2 with floor clamp and CSI.
module equalizer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic [15:0] cfg_floor,
  input  logic [4:0]  cfg_csi_shift,
  input  logic        h_done,

  // Y STREAM
  input  logic        y_valid,
  output logic        y_ready,
  input  logic [31:0] y_data,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        y_last,        // the subcarrier count gives the frame end
  /* verilator lint_on UNUSEDSIGNAL */

  // EQ STORE READ PORT
  output logic        eqs_rd_req,
  output logic [10:0] eqs_rd_addr,
  input  logic        eqs_rd_gnt,
  input  logic        eqs_rd_valid,
  input  logic [63:0] eqs_rd_data,

  // DEMAPPER
  output logic        dm_valid,
  input  logic        dm_ready,
  output logic [31:0] dm_data,
  output logic        dm_last,

  output logic        frame_done     // pulse: subcarrier 3,779 taken by the demapper
);

  localparam logic [11:0] LAST_SUBCARRIER = 12'd3779;
  localparam logic [10:0] WORDS           = 11'd1890;
  localparam int          FIFO_DEPTH      = 4;

  // LEADING-ONE NORMALIZATION
  // Returns {e, m}: e is the position of the leading one, m the 8 bits below it, zero-filled.
  // A zero value gives e = 0 and m = 0.
  function automatic logic [12:0] normalize(input logic [31:0] value);
    logic [31:0] shifted;
    logic [4:0]  zeros;
    shifted = value;
    zeros[4] = shifted[31:16] == 16'd0;
    if (zeros[4])
      shifted = {shifted[15:0], 16'd0};
    zeros[3] = shifted[31:24] == 8'd0;
    if (zeros[3])
      shifted = {shifted[23:0], 8'd0};
    zeros[2] = shifted[31:28] == 4'd0;
    if (zeros[2])
      shifted = {shifted[27:0], 4'd0};
    zeros[1] = shifted[31:30] == 2'd0;
    if (zeros[1])
      shifted = {shifted[29:0], 2'd0};
    zeros[0] = !shifted[31];
    if (zeros[0])
      shifted = {shifted[30:0], 1'b0};
    return {~zeros, shifted[30:23]};
  endfunction

  // BOOTH RADIX-4 RECODING
  // Digit j of a signed operand as {negative, one, two}. A zero digit may carry negative = 1,
  // which the rows below turn into ~0 + 1 = 0.
  function automatic logic [23:0] booth16(input logic [15:0] value);
    logic [16:0] bits;
    logic [23:0] digits;
    bits = {value, 1'b0};
    for (int j = 0; j < 8; j++) begin
      digits[3*j+2] = bits[2*j+2];
      digits[3*j+1] = bits[2*j+1] ^ bits[2*j];
      digits[3*j] = (bits[2*j+2] & ~bits[2*j+1] & ~bits[2*j]) | (~bits[2*j+2] & bits[2*j+1] & bits[2*j]);
    end
    return digits;
  endfunction

  function automatic logic [11:0] booth8(input logic [7:0] value);
    logic [8:0]  bits;
    logic [11:0] digits;
    bits = {value, 1'b0};
    for (int j = 0; j < 4; j++) begin
      digits[3*j+2] = bits[2*j+2];
      digits[3*j+1] = bits[2*j+1] ^ bits[2*j];
      digits[3*j] = (bits[2*j+2] & ~bits[2*j+1] & ~bits[2*j]) | (~bits[2*j+2] & bits[2*j+1] & bits[2*j]);
    end
    return digits;
  endfunction

  // PRODUCT ROWS
  // Rows are full width and summed modulo 2^width, so sign extension needs no correction.
  // A negative digit contributes ~(|d| x) here and its +1 in a separate correction row.
  function automatic logic [32:0] row33(input logic [2:0] digit, input logic [15:0] x, input int shift);
    logic [32:0] magnitude;
    magnitude = digit[1] ? 33'(signed'(x)) : digit[0] ? 33'(signed'({x, 1'b0})) : 33'd0;
    return (digit[2] ? ~magnitude : magnitude) << shift;
  endfunction

  function automatic logic [39:0] row40(input logic [2:0] digit, input logic [32:0] x, input int shift);
    logic [39:0] magnitude;
    magnitude = digit[1] ? 40'(signed'(x)) : digit[0] ? 40'(signed'({x, 1'b0})) : 40'd0;
    return (digit[2] ? ~magnitude : magnitude) << shift;
  endfunction

  // Two products' +1 corrections share one row: both sit at bit 2j, so their sum goes to
  // bits 2j and 2j + 1.
  function automatic logic [32:0] correction33(input logic [7:0] first, input logic [7:0] second);
    logic [32:0] row;
    row = '0;
    for (int j = 0; j < 8; j++) begin
      row[2*j] = first[j] ^ second[j];
      row[2*j+1] = first[j] & second[j];
    end
    return row;
  endfunction

  // CARRY-SAVE REDUCTION
  // Rows are taken three at a time per level (full adders), so the depth is logarithmic.
  function automatic logic [65:0] reduce33(input logic [16:0][32:0] rows_in);
    logic [16:0][32:0] rows;
    logic [16:0][32:0] reduced;
    int count;
    int next;
    rows = rows_in;
    count = 17;
    while (count > 2) begin
      reduced = '0;
      next = 0;
      for (int i = 0; i < count / 3; i++) begin
        reduced[next] = rows[3*i] ^ rows[3*i+1] ^ rows[3*i+2];
        reduced[next+1] = ((rows[3*i] & rows[3*i+1]) | (rows[3*i] & rows[3*i+2]) | (rows[3*i+1] & rows[3*i+2])) << 1;
        next = next + 2;
      end
      for (int i = count / 3 * 3; i < count; i++) begin
        reduced[next] = rows[i];
        next = next + 1;
      end
      rows = reduced;
      count = next;
    end
    return {rows[1], rows[0]};
  endfunction

  function automatic logic [79:0] reduce40(input logic [5:0][39:0] rows_in);
    logic [5:0][39:0] rows;
    logic [5:0][39:0] reduced;
    int count;
    int next;
    rows = rows_in;
    count = 6;
    while (count > 2) begin
      reduced = '0;
      next = 0;
      for (int i = 0; i < count / 3; i++) begin
        reduced[next] = rows[3*i] ^ rows[3*i+1] ^ rows[3*i+2];
        reduced[next+1] = ((rows[3*i] & rows[3*i+1]) | (rows[3*i] & rows[3*i+2]) | (rows[3*i+1] & rows[3*i+2])) << 1;
        next = next + 2;
      end
      for (int i = count / 3 * 3; i < count; i++) begin
        reduced[next] = rows[i];
        next = next + 1;
      end
      rows = reduced;
      count = next;
    end
    return {rows[1], rows[0]};
  endfunction

  // CARRY-SELECT ADDITION
  function automatic logic [32:0] add33(input logic [32:0] a, input logic [32:0] b);
    logic [17:0] low;
    logic [15:0] high;
    logic [15:0] high_carry;
    low = {1'b0, a[16:0]} + {1'b0, b[16:0]};
    high = a[32:17] + b[32:17];
    high_carry = a[32:17] + b[32:17] + 16'd1;
    return {low[17] ? high_carry : high, low[16:0]};
  endfunction

  // SCALING BY 2^-(e-1) WITH ROUNDING
  // Returns {A, r}: A = V >>> (e - 1) clamped to 13 bits, r the rounding bit V[e - 2].
  // V << 2 >>> e covers e = 0 and e = 1 without a special case, and clamping A to 13 bits
  // leaves sat12(A + r) unchanged.
  function automatic logic [13:0] scale(input logic signed [39:0] value, input logic [4:0] exponent);
    logic signed [41:0] shifted;
    logic [12:0]        clamped;
    shifted = $signed({value, 2'b00}) >>> exponent;
    if (shifted[41:13] == {29{shifted[41]}})
      clamped = shifted[13:1];
    else
      clamped = shifted[41] ? 13'h1000 : 13'h0fff;
    return {clamped, shifted[0]};
  endfunction

  // ROUNDING AND 12-BIT SATURATION
  function automatic logic [11:0] round_sat12(input logic [12:0] value, input logic round);
    logic signed [13:0] sum;
    sum = $signed({value[12], value}) + $signed({13'd0, round});
    if (sum[13:11] == {3{sum[13]}})
      return sum[11:0];
    return sum[13] ? 12'h800 : 12'h7ff;
  endfunction

  // OUTPUT BUFFER STATE
  // The pipeline stalls only while the skid register is full. That condition comes from a
  // flop, so dm_ready reaches only the output register, the skid flag and frame_done.
  logic run;
  logic skid_valid;
  assign run = !skid_valid;

  // PREFETCH CONTROL
  logic                  pending;
  logic                  active;
  logic [10:0]           read_word;
  logic [2:0]            reserved;      // words granted and not yet used up
  logic [2:0]            fifo_count;
  logic [1:0]            write_pointer;
  logic [1:0]            read_pointer;
  logic [11:0]           subcarrier;
  logic                  start;
  logic                  read_grant;
  logic                  y_take;
  logic                  last_take;
  logic                  pop;
  logic                  settings_free;

  assign start = pending && !active;
  assign eqs_rd_req = active && read_word != WORDS && reserved != 3'(FIFO_DEPTH);
  assign eqs_rd_addr = read_word;
  assign read_grant = eqs_rd_req && eqs_rd_gnt;
  assign y_ready = run && fifo_count != 3'd0 && settings_free;
  assign y_take = y_valid && y_ready;
  assign last_take = y_take && subcarrier == LAST_SUBCARRIER;
  assign pop = y_take && subcarrier[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 1'b0;
      active <= 1'b0;
      read_word <= '0;
      reserved <= '0;
      fifo_count <= '0;
      write_pointer <= '0;
      read_pointer <= '0;
    end else begin
      pending <= h_done || (pending && !start);
      if (start)
        active <= 1'b1;
      else if (last_take)
        active <= 1'b0;
      if (start)
        read_word <= '0;
      else if (read_grant)
        read_word <= read_word + 11'd1;
      reserved <= reserved + {2'd0, read_grant} - {2'd0, pop};
      fifo_count <= fifo_count + {2'd0, eqs_rd_valid} - {2'd0, pop};
      if (eqs_rd_valid)
        write_pointer <= write_pointer + 2'd1;
      if (pop)
        read_pointer <= read_pointer + 2'd1;
    end
  end

  // H FIFO
  // One clock gate per entry opens only for the word that the EQ store returns.
  logic [63:0] fifo_word [FIFO_DEPTH];

  for (genvar i = 0; i < FIFO_DEPTH; i++) begin : g_fifo
    logic        entry_clk;
    logic [63:0] entry;

    clock_gate u_clock_gate (
      .clk     (clk),
      .en      (eqs_rd_valid && write_pointer == i[1:0]),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk)
      entry <= eqs_rd_data;

    assign fifo_word[i] = entry;
  end

  logic [63:0] head_word;
  logic [31:0] head_h;
  assign head_word = fifo_word[read_pointer];
  assign head_h = subcarrier[0] ? head_word[63:32] : head_word[31:0];

  // PIPELINE CLOCK GATE
  logic pipe_clk;
  logic pipe_busy;

  clock_gate u_clock_gate (
    .clk     (clk),
    .en      (run && (y_take || pipe_busy)),
    .scan_en (scan_en),
    .gclk    (pipe_clk)
  );

  // VALID AND LAST
  logic [8:1] stage_valid;
  logic [8:1] stage_last;
  assign pipe_busy = |stage_valid;

  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
      stage_last <= '0;
    end else begin
      stage_valid <= {stage_valid[7:1], y_take};
      stage_last <= {stage_last[7:1], last_take};
    end
  end

  // FRAME SETTINGS
  // Latched with subcarrier 0. Stages 1 to 4 use them, so subcarrier 0 waits until the previous
  // frame has left those stages.
  assign settings_free = subcarrier != 12'd0 || stage_valid[4:1] == 4'd0;

  logic [15:0] floor_level;
  logic [4:0]  csi_shift;
  logic [4:0]  floor_exponent;
  logic [7:0]  floor_mantissa;

  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      subcarrier <= '0;
      floor_level <= '0;
      csi_shift <= '0;
      floor_exponent <= '0;
      floor_mantissa <= '0;
    end else begin
      if (last_take)
        subcarrier <= '0;
      else if (y_take)
        subcarrier <= subcarrier + 12'd1;
      if (y_take && subcarrier == 12'd0) begin
        floor_level <= cfg_floor;
        csi_shift <= cfg_csi_shift;
        {floor_exponent, floor_mantissa} <= normalize({8'd0, cfg_floor, 8'd0});
      end
    end
  end

  // STAGE 1: INPUT AND BOOTH DIGITS OF H
  logic [15:0] s1_y_i;
  logic [15:0] s1_y_q;
  logic [15:0] s1_h_i;
  logic [15:0] s1_h_q;
  logic [23:0] s1_digits_i;
  logic [23:0] s1_digits_q;

  always_ff @(posedge pipe_clk) begin
    s1_y_i <= y_data[31:16];
    s1_y_q <= y_data[15:0];
    s1_h_i <= head_h[31:16];
    s1_h_q <= head_h[15:0];
    s1_digits_i <= booth16(head_h[31:16]);
    s1_digits_q <= booth16(head_h[15:0]);
  end

  // STAGE 2: PRODUCT ROWS TO CARRY-SAVE
  // W_Q subtracts Y_I H_Q, so that product takes the H_Q digits with their sign inverted.
  logic [16:0][32:0] power_rows;
  logic [16:0][32:0] w_i_rows;
  logic [16:0][32:0] w_q_rows;
  logic [7:0]        negative_i;
  logic [7:0]        negative_q;
  logic [23:0]       digits_q_inverted;
  logic [65:0]       s2_power;
  logic [65:0]       s2_w_i;
  logic [65:0]       s2_w_q;

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      negative_i[j] = s1_digits_i[3*j+2];
      negative_q[j] = s1_digits_q[3*j+2];
      digits_q_inverted[3*j+:3] = {~s1_digits_q[3*j+2], s1_digits_q[3*j+:2]};
    end
    for (int j = 0; j < 8; j++) begin
      power_rows[j] = row33(s1_digits_i[3*j+:3], s1_h_i, 2 * j);
      power_rows[8+j] = row33(s1_digits_q[3*j+:3], s1_h_q, 2 * j);
      w_i_rows[j] = row33(s1_digits_i[3*j+:3], s1_y_i, 2 * j);
      w_i_rows[8+j] = row33(s1_digits_q[3*j+:3], s1_y_q, 2 * j);
      w_q_rows[j] = row33(s1_digits_i[3*j+:3], s1_y_q, 2 * j);
      w_q_rows[8+j] = row33(digits_q_inverted[3*j+:3], s1_y_i, 2 * j);
    end
    power_rows[16] = correction33(negative_i, negative_q);
    w_i_rows[16] = correction33(negative_i, negative_q);
    w_q_rows[16] = correction33(negative_i, ~negative_q);
  end

  always_ff @(posedge pipe_clk) begin
    s2_power <= reduce33(power_rows);
    s2_w_i <= reduce33(w_i_rows);
    s2_w_q <= reduce33(w_q_rows);
  end

  // STAGE 3: |H|^2 AND Y conj(H)
  /* verilator lint_off UNUSEDSIGNAL */
  logic [32:0]        power_sum;     // |H|^2 fits in 32 bits
  /* verilator lint_on UNUSEDSIGNAL */
  logic [31:0]        s3_power;
  logic [17:0]        w_i_low;
  logic [17:0]        w_q_low;
  logic [31:0]        s3_w_i_high;   // carry-save bits 32 .. 17
  logic [31:0]        s3_w_q_high;
  logic [17:0]        s3_w_i_low;    // bits 16 .. 0 and their carry out
  logic [17:0]        s3_w_q_low;

  // W is not needed before stage 6, so its addition is split over stages 3 and 4.
  assign power_sum = add33(s2_power[65:33], s2_power[32:0]);
  assign w_i_low = {1'b0, s2_w_i[49:33]} + {1'b0, s2_w_i[16:0]};
  assign w_q_low = {1'b0, s2_w_q[49:33]} + {1'b0, s2_w_q[16:0]};

  always_ff @(posedge pipe_clk) begin
    s3_power <= power_sum[31:0];
    s3_w_i_high <= {s2_w_i[65:50], s2_w_i[32:17]};
    s3_w_q_high <= {s2_w_q[65:50], s2_w_q[32:17]};
    s3_w_i_low <= w_i_low;
    s3_w_q_low <= w_q_low;
  end

  // STAGE 4: FLOOR, NORMALIZATION, CSI
  // floor_hit and floor_hit_take are kept by name: a later metal-only revision taps them.
  (* keep *) logic floor_hit;
  /* verilator lint_off UNUSEDSIGNAL */
  (* keep *) logic floor_hit_take;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [31:0] csi_shifted;
  logic [4:0]  s4_exponent;
  logic [7:0]  s4_mantissa;
  logic [7:0]  s4_csi;
  logic signed [32:0] s4_w_i;
  logic signed [32:0] s4_w_q;

  assign floor_hit_take = stage_valid[4] && run;
  assign csi_shifted = s3_power >> csi_shift;

  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n)
      floor_hit <= 1'b0;
    else
      floor_hit <= s3_power[31:8] < {8'd0, floor_level};
  end

  always_ff @(posedge pipe_clk) begin
    {s4_exponent, s4_mantissa} <= normalize(s3_power);
    s4_csi <= csi_shifted[31:8] != 24'd0 ? 8'hff : csi_shifted[7:0];
    s4_w_i <= {s3_w_i_high[31:16] + s3_w_i_high[15:0] + 16'(s3_w_i_low[17]), s3_w_i_low[16:0]};
    s4_w_q <= {s3_w_q_high[31:16] + s3_w_q_high[15:0] + 16'(s3_w_q_low[17]), s3_w_q_low[16:0]};
  end

  // STAGE 5: RECIPROCAL AND ITS BOOTH DIGITS
  // RT = 128 + recip, so V = (W << 7) + W recip with recip recoded in four digits.
  logic [7:0]  mantissa;
  logic [6:0]  recip;
  logic [4:0]  s5_exponent;
  logic [11:0] s5_recip_digits;
  logic [7:0]  s5_csi;
  logic signed [32:0] s5_w_i;
  logic signed [32:0] s5_w_q;

  assign mantissa = floor_hit ? floor_mantissa : s4_mantissa;

  recip_table u_recip_table (
    .mantissa (mantissa),
    .recip    (recip)
  );

  always_ff @(posedge pipe_clk) begin
    s5_exponent <= floor_hit ? floor_exponent : s4_exponent;
    s5_recip_digits <= booth8({1'b0, recip});
    s5_csi <= floor_hit ? 8'd0 : s4_csi;
    s5_w_i <= s4_w_i;
    s5_w_q <= s4_w_q;
  end

  // STAGE 6: W RT TO CARRY-SAVE
  logic [5:0][39:0] v_i_rows;
  logic [5:0][39:0] v_q_rows;
  logic [39:0]      recip_correction;
  logic [79:0]      v_i_saved;
  logic [79:0]      v_q_saved;
  logic [16:0]      v_i_low;
  logic [16:0]      v_q_low;
  logic [47:0]      s6_v_i_high;     // carry-save bits 39 .. 16
  logic [47:0]      s6_v_q_high;
  logic [16:0]      s6_v_i_low;      // bits 15 .. 0 and their carry out
  logic [16:0]      s6_v_q_low;
  logic [4:0]       s6_exponent;
  logic [7:0]       s6_csi;

  always_comb begin
    recip_correction = '0;
    for (int j = 0; j < 4; j++) begin
      recip_correction[2*j] = s5_recip_digits[3*j+2];
      v_i_rows[j] = row40(s5_recip_digits[3*j+:3], s5_w_i, 2 * j);
      v_q_rows[j] = row40(s5_recip_digits[3*j+:3], s5_w_q, 2 * j);
    end
    v_i_rows[4] = 40'(s5_w_i) << 7;
    v_q_rows[4] = 40'(s5_w_q) << 7;
    v_i_rows[5] = recip_correction;
    v_q_rows[5] = recip_correction;
  end

  // The low 16 bits of the final addition are done here, where the reduction leaves time.
  assign v_i_saved = reduce40(v_i_rows);
  assign v_q_saved = reduce40(v_q_rows);
  assign v_i_low = {1'b0, v_i_saved[55:40]} + {1'b0, v_i_saved[15:0]};
  assign v_q_low = {1'b0, v_q_saved[55:40]} + {1'b0, v_q_saved[15:0]};

  always_ff @(posedge pipe_clk) begin
    s6_v_i_high <= {v_i_saved[79:56], v_i_saved[39:16]};
    s6_v_q_high <= {v_q_saved[79:56], v_q_saved[39:16]};
    s6_v_i_low <= v_i_low;
    s6_v_q_low <= v_q_low;
    s6_exponent <= s5_exponent;
    s6_csi <= s5_csi;
  end

  // STAGE 7: V = W RT
  logic signed [39:0] s7_v_i;
  logic signed [39:0] s7_v_q;
  logic [4:0]  s7_exponent;
  logic [7:0]  s7_csi;

  always_ff @(posedge pipe_clk) begin
    s7_v_i <= {s6_v_i_high[47:24] + s6_v_i_high[23:0] + 24'(s6_v_i_low[16]), s6_v_i_low[15:0]};
    s7_v_q <= {s6_v_q_high[47:24] + s6_v_q_high[23:0] + 24'(s6_v_q_low[16]), s6_v_q_low[15:0]};
    s7_exponent <= s6_exponent;
    s7_csi <= s6_csi;
  end

  // STAGE 8: SCALING
  logic [12:0] s8_a_i;
  logic [12:0] s8_a_q;
  logic        s8_round_i;
  logic        s8_round_q;
  logic [7:0]  s8_csi;

  always_ff @(posedge pipe_clk) begin
    {s8_a_i, s8_round_i} <= scale(s7_v_i, s7_exponent);
    {s8_a_q, s8_round_q} <= scale(s7_v_q, s7_exponent);
    s8_csi <= s7_csi;
  end

  // OUTPUT WORD
  logic        out_valid;
  logic        out_last;
  logic [31:0] out_data;

  assign out_valid = stage_valid[8] && run;
  assign out_last = stage_last[8];
  assign out_data = {round_sat12(s8_a_i, s8_round_i), round_sat12(s8_a_q, s8_round_q), s8_csi};

  // OUTPUT REGISTER AND SKID
  // The output register advances iff !dm_valid || dm_ready. The skid register takes the word
  // that leaves the pipeline in the cycle that the demapper refuses.
  logic        dm_advance;
  logic [31:0] skid_data;
  logic        skid_last;

  assign dm_advance = !dm_valid || dm_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dm_valid <= 1'b0;
      dm_data <= '0;
      dm_last <= 1'b0;
      skid_valid <= 1'b0;
      frame_done <= 1'b0;
    end else begin
      if (dm_advance) begin
        dm_valid <= skid_valid || out_valid;
        dm_data <= skid_valid ? skid_data : out_data;
        dm_last <= skid_valid ? skid_last : out_valid && out_last;
      end
      skid_valid <= skid_valid ? !dm_advance : out_valid && !dm_advance;
      frame_done <= dm_valid && dm_ready && dm_last;
    end
  end

  always_ff @(posedge clk) begin
    if (!skid_valid) begin
      skid_data <= out_data;
      skid_last <= out_last;
    end
  end

endmodule
