// PN945 chips of both transmitters for one chip index.
module pn_gen (
  input  logic signed [11:0] index,  // chip index; outside 0 .. 944 the chips are zero
  input  logic               tx2_neg,
  output logic               chip1_on,
  output logic               chip1_neg,
  output logic               chip2_on,
  output logic               chip2_neg
);

  // HEADER SEQUENCES
  // Both headers are tables over the chip index, so no modulo is computed at run time.
  function automatic logic [1023:0] header_bits(input int offset);
    logic [8:0]    state;
    logic [510:0]  base;
    logic [1023:0] bits;
    state = '1;
    for (int i = 0; i < 511; i++) begin
      base[i] = state[0];
      state   = {state[0] ^ state[4], state[8:1]};
    end
    bits = '0;
    for (int n = 0; n < 945; n++)
      bits[n] = base[(n + offset) % 511];
    return bits;
  endfunction

  localparam logic [1023:0] HEADER1 = header_bits(294);
  localparam logic [1023:0] HEADER2 = header_bits(38);

  // CHIPS
  logic in_header;

  assign in_header = !index[11] && (index <= 12'sd944);
  assign chip1_on  = in_header;
  assign chip2_on  = in_header;
  assign chip1_neg = in_header && HEADER1[index[9:0]];
  assign chip2_neg = in_header && (HEADER2[index[9:0]] ^ tx2_neg);

endmodule
