// One correlator lane: complex accumulate by a chip and unload shift.
module corr_lane (
  input  logic        clk,
  input  logic        acc_en,
  input  logic        acc_shift,
  input  logic        chip_shift,
  input  logic [15:0] x_i,
  input  logic [15:0] x_q,
  input  logic        chip_on_in,
  input  logic        chip_neg_in,
  input  logic [27:0] acc_i_in,
  input  logic [27:0] acc_q_in,
  output logic        chip_on,
  output logic        chip_neg,
  output logic [27:0] acc_i,
  output logic [27:0] acc_q
);

  // OPERAND SELECT
  logic        add;
  logic        subtract;
  logic [15:0] operand_i;
  logic [15:0] operand_q;

  assign add       = acc_en && chip_on;
  assign subtract  = add && chip_neg;
  assign operand_i = {16{add}} & (x_i ^ {16{subtract}});
  assign operand_q = {16{add}} & (x_q ^ {16{subtract}});

  // ACCUMULATE
  // The carry out of the low 14 bits is registered and added into the high bits one cycle later, so
  // each half is a 14-bit add. The accumulator value is {high, low} plus the pending carry at bit 14.
  // A cycle with a zero operand clears the pending carry, and the sequencer runs one before every unload.
  logic [13:0] low_i;
  logic [13:0] low_q;
  logic [13:0] high_i;
  logic [13:0] high_q;
  logic        carry_next_i;
  logic        carry_next_q;
  logic        carry_i;
  logic        carry_q;
  logic        low_unused_i;
  logic        low_unused_q;
  logic        high_unused_i;
  logic        high_unused_q;

  assign {carry_next_i, low_i, low_unused_i} = {1'b0, acc_i[13:0], 1'b1} + {1'b0, operand_i[13:0], subtract};
  assign {carry_next_q, low_q, low_unused_q} = {1'b0, acc_q[13:0], 1'b1} + {1'b0, operand_q[13:0], subtract};

  assign {high_i, high_unused_i} = {acc_i[27:14], 1'b1} + {{12{operand_i[15]}}, operand_i[15:14], carry_i};
  assign {high_q, high_unused_q} = {acc_q[27:14], 1'b1} + {{12{operand_q[15]}}, operand_q[15:14], carry_q};

  always_ff @(posedge clk) begin
    if (acc_shift) begin
      acc_i   <= acc_i_in;
      acc_q   <= acc_q_in;
      carry_i <= 1'b0;
      carry_q <= 1'b0;
    end else begin
      acc_i   <= {high_i, low_i};
      acc_q   <= {high_q, low_q};
      carry_i <= carry_next_i;
      carry_q <= carry_next_q;
    end
  end

  // CHIP CHAIN
  always_ff @(posedge clk) begin
    if (chip_shift) begin
      chip_on  <= chip_on_in;
      chip_neg <= chip_neg_in;
    end
  end

endmodule
