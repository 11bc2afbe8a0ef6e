// Complex multiply-accumulate lane with a pre-adder for both transmitters.
module mac_lane (
  input  logic        clk,

  // TAPS AND CHIPS
  input  logic [31:0] tap1,       // TX1 tap, I in [31:16], Q in [15:0]
  input  logic [31:0] tap2,       // TX2 tap
  input  logic        chip1_on,
  input  logic        chip1_neg,
  input  logic        chip2_on,
  input  logic        chip2_neg,

  // ACCUMULATOR
  input  logic        acc_en,     // the pre-adder register holds a term
  input  logic        acc_load,   // first term of a sum
  output logic [12:0] sum_i,      // (sum + 16) >>> 5, clamped to 13 bits
  output logic [12:0] sum_q
);

  // PRE-ADDER
  // A negated tap is its complement plus one. TX1's one enters the pre-adder carry and TX2's one is
  // registered and enters the accumulator carry, so no separate negation adder is built.
  function automatic logic [17:0] flip(input logic [15:0] tap, input logic on, input logic neg);
    if (!on)
      return 18'd0;
    return {{2{tap[15]}}, tap} ^ {18{neg}};
  endfunction

  logic [17:0] pre_i;
  logic [17:0] pre_q;
  logic        pre_carry;

  always_ff @(posedge clk) begin
    pre_i     <= flip(tap1[31:16], chip1_on, chip1_neg) + flip(tap2[31:16], chip2_on, chip2_neg) + {17'd0, chip1_on & chip1_neg};
    pre_q     <= flip(tap1[15:0], chip1_on, chip1_neg) + flip(tap2[15:0], chip2_on, chip2_neg) + {17'd0, chip1_on & chip1_neg};
    pre_carry <= chip2_on & chip2_neg;
  end

  // ACCUMULATOR
  // A sum starts from 16, the rounding half, so the scaled result needs no adder of its own.
  logic [27:0] acc_i;
  logic [27:0] acc_q;
  logic [27:0] base_i;
  logic [27:0] base_q;

  assign base_i = acc_load ? 28'd16 : acc_i;
  assign base_q = acc_load ? 28'd16 : acc_q;

  always_ff @(posedge clk) begin
    if (acc_en) begin
      acc_i <= base_i + {{10{pre_i[17]}}, pre_i} + {27'd0, pre_carry};
      acc_q <= base_q + {{10{pre_q[17]}}, pre_q} + {27'd0, pre_carry};
    end
  end

  // SCALING
  // The result is clamped to 13 bits, which is exact for both passes: a correction beyond 13 bits
  // saturates the corrected 12-bit sample just as the full value would.
  function automatic logic [12:0] scale(input logic [27:5] rounded);
    if (rounded[27:17] != {11{rounded[27]}})
      return rounded[27] ? 13'h1000 : 13'h0fff;
    return rounded[17:5];
  endfunction

  assign sum_i = scale(acc_i[27:5]);
  assign sum_q = scale(acc_q[27:5]);

endmodule
