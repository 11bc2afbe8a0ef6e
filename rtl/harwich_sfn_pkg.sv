// Frame format, buffer geometry and shared helpers of harwich_sfn.
package harwich_sfn_pkg;

  localparam int HEADER_LEN  = 945;
  localparam int BODY_LEN    = 3780;
  localparam int FRAME_LEN   = 4725;
  localparam int BUF_SAMPLES = 5120;
  localparam int TAPS        = 256;
  localparam int SPILL_LEN   = 255;
  localparam int WIN_FIRST   = 179;
  localparam int WIN_LAST    = 689;
  localparam int RD_LATENCY  = 4;

  // slot reuse: frame F+1 position p overwrites frame F position p - REUSE_LAG
  localparam int REUSE_LAG   = BUF_SAMPLES - FRAME_LEN;

  // frame F position p has been written when ingest's next position lies beyond it
  function automatic logic pos_written(input logic [15:0] wr_frame, input logic [12:0] wr_pos,
                                       input logic [15:0] frame, input logic [12:0] pos);
    logic [15:0] ahead;
    ahead = wr_frame - frame;
    if (ahead == 16'd0)
      return wr_pos > pos;
    return !ahead[15];
  endfunction

  // sample (frame, pos) lies strictly before sample (ref_frame, ref_pos), frames modulo 2^16
  function automatic logic pos_before(input logic [15:0] frame, input logic [12:0] pos,
                                      input logic [15:0] ref_frame, input logic [12:0] ref_pos);
    logic [15:0] ahead;
    ahead = ref_frame - frame;
    if (ahead == 16'd0)
      return pos < ref_pos;
    return !ahead[15];
  endfunction

endpackage
