module harwich_sfn_tb;

  // FORMAT AND LIMITS
  localparam int FRAME_SAMPLES = 4725;
  localparam int CARRIERS = 3780;
  localparam int FFT_WORDS = 2 * CARRIERS;
  localparam int FRAME_CYCLES = 75000;
  localparam int MAX_FRAMES = 14;           // frame 13 is the first whose header wraps the sample buffer
  localparam int MAX_SAMPLES = MAX_FRAMES * FRAME_SAMPLES;
  localparam int MAX_OUTPUTS = MAX_FRAMES - 1;
  localparam int CFG_SAMPLE = 1000;          // frame F+1's configuration goes out with this sample of frame F
  localparam int BODY_RELEASE_SAMPLE = 1340; // next frame's sample that reuses body sample 0's slot
  localparam int RESPONSE_LAST_SAMPLE = 1102; // last next-frame sample on which a held response may start
  localparam int FFT_LATENCY = 16;           // cycles from a transform's last word to its answer
  localparam int BODY_HOLD_WORD = 300;
  localparam int HEADER_LAST = 944;
  localparam int RACE_LATCH_DELAY = 3;      // cycles from taking frame 0's header sample 944 to its context load
  localparam int BODY_HOLD_CYCLES = 80000;
  localparam int SOF_LOST_DELAY = 3;        // clk edges from taking an early fe_sof to SOF_LOST in the core
  localparam int CLEAR_KEEP_EDGE = 4;       // a core event on this clk edge after a STATUS write's data phase, or later, is kept
  localparam int CLEAR_GAPS = 8;            // hclk cycles between the two data phases, 1 to this
  localparam int EARLY_FIRST = 100;         // first header sample of the clear_twice run's early frame starts

  // REGISTER MAP
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_FLOOR = 12'h008;
  localparam logic [11:0] ADDR_CSI = 12'h00C;
  localparam logic [11:0] ADDR_STATUS = 12'h010;
  localparam logic [11:0] ADDR_IRQ_EN = 12'h014;
  localparam logic [31:0] ID_VALUE = 32'h4853_4631;
  localparam logic [31:0] CTRL_RESET = 32'h0;
  localparam logic [31:0] FLOOR_RESET = 32'h10;
  localparam logic [31:0] CSI_RESET = 32'h0C;
  localparam logic [31:0] CFG_DEFAULT = 32'h0010_0C00;
  localparam int STATUS_HOLD = 16;
  localparam int STATUS_SOF_LOST = 17;
  localparam int STATUS_FLOOR_SEEN = 18;

  // DUT PORTS
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        fe_valid = 1'b0;
  logic        fe_ready;
  logic [23:0] fe_data = '0;
  logic        fe_sof = 1'b0;
  logic        fft_out_valid;
  logic        fft_out_ready = 1'b0;
  logic [31:0] fft_out_data;
  logic        fft_out_last;
  logic        fft_in_valid = 1'b0;
  logic        fft_in_ready;
  logic [31:0] fft_in_data = '0;
  logic        fft_in_last = 1'b0;
  logic        dm_valid;
  logic        dm_ready = 1'b0;
  logic [31:0] dm_data;
  logic        dm_last;
  logic        ahb_hclk = 1'b0;
  logic        ahb_hresetn = 1'b0;
  logic        ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = 2'b00;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = 3'b010;
  logic [31:0] ahb_hwdata = '0;
  logic        ahb_hready;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic        ahb_irq;
  logic [7:0]  scan_out;
  logic        scan_mode = 1'b0;

  assign ahb_hready = ahb_hreadyout;

  harwich_sfn dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .fe_valid      (fe_valid),
    .fe_ready      (fe_ready),
    .fe_data       (fe_data),
    .fe_sof        (fe_sof),
    .fft_out_valid (fft_out_valid),
    .fft_out_ready (fft_out_ready),
    .fft_out_data  (fft_out_data),
    .fft_out_last  (fft_out_last),
    .fft_in_valid  (fft_in_valid),
    .fft_in_ready  (fft_in_ready),
    .fft_in_data   (fft_in_data),
    .fft_in_last   (fft_in_last),
    .dm_valid      (dm_valid),
    .dm_ready      (dm_ready),
    .dm_data       (dm_data),
    .dm_last       (dm_last),
    .ahb_hclk      (ahb_hclk),
    .ahb_hresetn   (ahb_hresetn),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_irq       (ahb_irq),
    .scan_en       (1'b0),
    .scan_mode     (scan_mode),
    .scan_in       (8'h00),
    .scan_out      (scan_out)
  );

  // RUN SETTINGS
  string test_name = "workload";
  string case_name = "";
  int    seed = 1;
  int    frames = 0;
  int    report_limit = 5;            // mismatches printed in full, per stream
  real   period_ns = 8.333;
  real   hclk_phase_ns = 3.0;

  int  case_frames;               // K of the case
  int  case_samples;
  bit  fe_synthetic = 1'b0;       // stream of zero samples with frame starts at 0 and 100
  int  fe_limit = 0;              // samples to send
  bit  fe_enable = 1'b0;
  bit  cfg_every_frame = 1'b1;
  int  fft_stall_pct = 0;
  int  fft_gap_pct = 0;
  int  dm_stall_pct = 0;
  int  hold_within_frame = -1;    // body held up to the buffer limit
  int  hold_beyond_frame = -1;    // body held past it
  int  response_within_frame = -1;  // stream held from its first response word up to the allowance
  int  response_beyond_frame = -1;  // held one sample longer
  int  dm_hold_frame = -1;        // demapper held from this frame's last Y until the next frame's Y is offered
  bit  fe_burst = 1'b0;           // a sample offered in every cycle after the last one was taken
  int  fe_hold_index = -1;        // sample held back until cycle fe_hold_release
  longint fe_hold_release = 0;
  int  long_hold_frame = -1;      // body held from word BODY_HOLD_WORD for BODY_HOLD_CYCLES
  int  last_output = -1;          // last frame with expected output
  bit  print_frame_figure = 1'b0;
  bit  clear_twice = 1'b0;        // STATUS writes in quick succession against core events, alongside the run
  bit  clear_twice_done = 1'b0;

  // VECTORS
  logic [31:0] info_mem [0:1];
  logic [24:0] fe_mem [0:MAX_SAMPLES-1];
  logic [31:0] cfg_mem [0:MAX_FRAMES-1];
  logic [32:0] fft_out_mem [0:MAX_OUTPUTS*FFT_WORDS-1];
  logic [32:0] fft_in_mem [0:MAX_OUTPUTS*FFT_WORDS-1];
  logic [32:0] dm_mem [0:MAX_OUTPUTS*CARRIERS-1];

  // ERRORS
  int    errors = 0;
  string first_error = "";

  function automatic void error(input string text);
    errors++;
    if (errors == 1) first_error = text;
    if (errors <= 20) $display("ERROR at %0t ns: %s", $realtime, text);
  endfunction

  // RANDOM NUMBERS
  // Own xorshift generator, so that a seed gives the same run whatever the simulator does to $urandom.
  int unsigned random_state = 32'h2545_f491;

  function automatic int unsigned random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(input int limit);
    return (limit <= 0) ? 0 : int'(random32() % limit);
  endfunction

  int unsigned core_random_state = 32'h7f4a_7c15;

  function automatic int core_random_below(input int limit);
    core_random_state ^= core_random_state << 13;
    core_random_state ^= core_random_state >> 17;
    core_random_state ^= core_random_state << 5;
    return (limit <= 0) ? 0 : int'(core_random_state % limit);
  endfunction

  // CLOCKS
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #0.001;
    #(hclk_phase_ns);
    forever #10.0 ahb_hclk = ~ahb_hclk;
  end

  // CORE-SIDE STATE
  longint cycle = 0;
  longint edge_index = 0;         // the last rising edge of clk, numbered as cycle counts it, and its time
  realtime edge_time = 0.0;
  int     rst_low_edges = 0;
  int     edges_since_reset = 0;
  bit     released_once = 1'b0;

  // front end
  int     fe_index = 0;           // sample on offer, or next to offer
  int     fe_wait = 0;
  bit     fe_started = 1'b0;
  int     early_index = -1;       // sample sent with an early fe_sof from cycle early_offer; later samples wait
  longint early_offer = 0;
  longint early_taken = -1;       // cycle in which it was taken
  longint sof_cycle [0:MAX_FRAMES];
  bit     sof_seen [0:MAX_FRAMES];
  int     sof_pending[$];         // frames taken since the last core reset and not yet streamed out
  int     lock_frame = -1;        // first frame taken after the last core reset
  bit     relock = 1'b1;
  int     locks = 0;
  int     refusals = 0;
  int     refusals_before_beyond = 0;
  int     cfg_request [0:MAX_FRAMES];
  int     cfg_requests = 0;

  // FFT engine stand-in
  int     rx_frame = -1;
  int     rx_count = 0;
  int     fft_words = 0;
  int     fft_mismatches = 0;
  bit     fft_done [0:MAX_FRAMES];
  int     response_mismatches [0:MAX_FRAMES];
  int     head_mismatches [0:MAX_FRAMES];     // body words 0 to 254
  int     body_mismatches [0:MAX_FRAMES];
  int     carrier_mismatches [0:MAX_FRAMES];
  int     job_frame[$];
  bit     job_is_y[$];
  longint job_ready[$];
  bit     tx_active = 1'b0;
  int     tx_frame = 0;
  bit     tx_is_y = 1'b0;
  int     tx_index = 0;
  int     hold_state = 0;         // 0 idle, 1 armed after the response, 2 holding the offered body
  bit     hold_beyond = 1'b0;
  longint hold_release = 0;
  longint hold_started = 0;
  longint hold_within_cycles = 0;
  longint hold_beyond_cycles = 0;
  int     response_hold_frame = -1;
  longint response_hold_offset [0:MAX_FRAMES] = '{default: 0};  // first response word from the frame's first sample
  longint response_hold_cycles [0:MAX_FRAMES] = '{default: 0};
  int     response_refusals [0:MAX_FRAMES] = '{default: 0};
  longint response_start_first = 0;  // first response word taken, from its frame's first sample
  longint response_start_last = 0;
  int     response_gap = 0;       // cycles without a response word while the engine is ready
  int     response_gap_max = 0;

  // demapper
  int     y_frames[$];
  longint y_accept[$];
  int     dm_frame = -1;
  int     dm_count = 0;
  int     dm_words = 0;
  int     dm_mismatches = 0;
  bit     dm_done [0:MAX_FRAMES];
  int     dm_frames_done = 0;
  int     frames_since_reset = 0;
  int     csi_zero_words = 0;
  int     eq_latency_max = 0;
  int     latency_words = 0;
  int     dm_burst = 0;
  int     dm_hold_state = 0;      // 0 idle, 1 holding, 2 single-cycle pulses, 3 released
  longint dm_hold_started = 0;
  longint dm_hold_cycles = 0;
  int     dm_hold_offered = 0;    // cycles with the next frame's Y on offer during the hold
  int     dm_pulse_cycles = 0;

  // handshake checks
  bit          fft_out_waiting = 1'b0;
  logic [32:0] fft_out_held;
  bit          dm_waiting = 1'b0;
  logic [32:0] dm_held;
  int          protocol_errors = 0;

  function automatic logic [32:0] expected_fft_out(input int frame, input int index);
    return fft_out_mem[frame * FFT_WORDS + index];
  endfunction

  function automatic int sample_offset(input int index);
    return int'((longint'(index) * 1000) / 63);
  endfunction

  function automatic logic [24:0] sample_word(input int index);
    logic [24:0] word;
    if (fe_synthetic) word = {(index == 0 || index == 100 || index == 200), 24'h000000};
    else word = fe_mem[index];
    if (index == early_index) word[24] = 1'b1;
    return word;
  endfunction

  function automatic bit early_wait();
    return early_index >= 0 && (fe_index > early_index || (fe_index == early_index && cycle < early_offer));
  endfunction

  // The last Y words of the held frame flow without gaps or stalls, so that the equalizer has taken all
  // of them when the hold starts and the last subcarriers wait inside its pipeline.
  function automatic bit hold_tail();
    return dm_hold_state == 0 && tx_active && tx_is_y && tx_frame == dm_hold_frame && tx_index >= CARRIERS - 64;
  endfunction

  function automatic string transform_name(input int index);
    string name;
    name = (index < CARRIERS) ? "response" : "body";
    return name;
  endfunction

  function automatic string hex33(input logic [32:0] word);
    return $sformatf("%09h", word);
  endfunction

  // CORE-SIDE PROCESSES
  always @(posedge clk) begin
    cycle <= cycle + 1;
    edge_index = cycle;
    edge_time = $realtime;

    // reset of the core and of the engine with it
    if (!rst_n) begin
      rst_low_edges++;
      edges_since_reset = 0;
      // From time zero the asynchronous reset has no falling edge, so the first edge is not judged.
      if ((released_once || rst_low_edges > 1) && (fe_ready || fft_in_ready || fft_out_valid || dm_valid))
        error($sformatf("port active during core reset: fe_ready %b fft_in_ready %b fft_out_valid %b dm_valid %b",
                        fe_ready, fft_in_ready, fft_out_valid, dm_valid));
      sof_pending.delete();
      relock = 1'b1;
      rx_frame = -1;
      rx_count = 0;
      job_frame.delete();
      job_is_y.delete();
      job_ready.delete();
      tx_active = 1'b0;
      hold_state = 0;
      response_hold_frame = -1;
      y_frames.delete();
      y_accept.delete();
      dm_frame = -1;
      dm_count = 0;
      frames_since_reset = 0;
      fft_out_waiting = 1'b0;
      dm_waiting = 1'b0;
      fft_in_valid <= 1'b0;
      fft_out_ready <= 1'b0;
    end else begin
      edges_since_reset++;
      if (edges_since_reset == 1) released_once = 1'b1;

      // the core stays in reset through the synchronizer, three edges after release
      if (released_once && edges_since_reset <= 3 && rst_low_edges > 1 && !scan_mode &&
          (fe_ready || fft_in_ready || fft_out_valid || dm_valid))
        error($sformatf("port active %0d edges after core reset release: fe_ready %b fft_in_ready %b fft_out_valid %b dm_valid %b",
                        edges_since_reset, fe_ready, fft_in_ready, fft_out_valid, dm_valid));

      // control outputs known after reset
      if (released_once && $isunknown({fe_ready, fft_out_valid, fft_out_last, fft_in_ready, dm_valid, dm_last}))
        error("unknown value on a core control output");

      // valid held and data stable until taken
      if (fft_out_waiting && (!fft_out_valid || {fft_out_last, fft_out_data} != fft_out_held)) begin
        protocol_errors++;
        error($sformatf("fft_out changed before it was taken: held %s, now valid %b word %s",
                        hex33(fft_out_held), fft_out_valid, hex33({fft_out_last, fft_out_data})));
      end
      fft_out_waiting = fft_out_valid && !fft_out_ready;
      fft_out_held = {fft_out_last, fft_out_data};
      if (dm_waiting && (!dm_valid || {dm_last, dm_data} != dm_held)) begin
        protocol_errors++;
        error($sformatf("dm changed before it was taken: held %s, now valid %b word %s",
                        hex33(dm_held), dm_valid, hex33({dm_last, dm_data})));
      end
      dm_waiting = dm_valid && !dm_ready;
      dm_held = {dm_last, dm_data};

      // The response is read from the IR store while no other client asks for it, so with the engine
      // ready its words follow each other without a gap.
      if (rx_count > 0 && rx_count < CARRIERS && fft_out_ready && !fft_out_valid) begin
        response_gap++;
        if (response_gap > response_gap_max) response_gap_max = response_gap;
      end else begin
        response_gap = 0;
      end

      // FFT engine: transforms from the block
      if (fft_out_valid && fft_out_ready) begin
        if (rx_count == 0) begin
          if (sof_pending.size() == 0) begin
            error("fft_out word with no frame taken since the last core reset");
            rx_frame = MAX_FRAMES;
          end else begin
            rx_frame = sof_pending.pop_front();
          end
          if (rx_frame > last_output)
            error($sformatf("fft_out stream for frame %0d, which has no expected output", rx_frame));
          else if (sof_seen[rx_frame]) begin
            if (response_start_first == 0 || cycle - sof_cycle[rx_frame] < response_start_first)
              response_start_first = cycle - sof_cycle[rx_frame];
            if (cycle - sof_cycle[rx_frame] > response_start_last) response_start_last = cycle - sof_cycle[rx_frame];
          end
        end
        if (rx_frame <= last_output) begin
          if ({fft_out_last, fft_out_data} != expected_fft_out(rx_frame, rx_count)) begin
            fft_mismatches++;
            if (rx_count < CARRIERS) response_mismatches[rx_frame]++;
            else if (rx_count < CARRIERS + 255) head_mismatches[rx_frame]++;
            else body_mismatches[rx_frame]++;
            if (fft_mismatches <= report_limit)
              $display("MISMATCH fft_out frame %0d %s word %0d: expected %s got %s", rx_frame,
                       transform_name(rx_count), rx_count % CARRIERS,
                       hex33(expected_fft_out(rx_frame, rx_count)), hex33({fft_out_last, fft_out_data}));
            error($sformatf("fft_out mismatch, frame %0d word %0d", rx_frame, rx_count));
          end
          if (rx_count >= CARRIERS && rx_count < CARRIERS + 255 && !sof_seen[rx_frame + 1])
            error($sformatf("frame %0d body word %0d sent before the next frame started", rx_frame, rx_count - CARRIERS));
          else if (rx_count >= CARRIERS && rx_count < CARRIERS + 255 &&
                   fe_index <= (rx_frame + 1) * FRAME_SAMPLES + rx_count - CARRIERS)
            error($sformatf("frame %0d body word %0d sent before the next header's sample %0d was taken",
                            rx_frame, rx_count - CARRIERS, rx_count - CARRIERS));
        end
        fft_words++;
        rx_count++;
        if (rx_count == CARRIERS) begin
          job_frame.push_back(rx_frame);
          job_is_y.push_back(1'b0);
          job_ready.push_back(cycle + FFT_LATENCY);
          if (rx_frame == hold_within_frame || rx_frame == hold_beyond_frame) begin
            hold_state = 1;
            hold_beyond = (rx_frame == hold_beyond_frame);
          end
        end
        if (rx_count == FFT_WORDS) begin
          job_frame.push_back(rx_frame);
          job_is_y.push_back(1'b1);
          job_ready.push_back(cycle + FFT_LATENCY);
          if (rx_frame <= MAX_FRAMES) fft_done[rx_frame] = 1'b1;
          rx_count = 0;
          if (rx_frame + 1 == response_within_frame || rx_frame + 1 == response_beyond_frame) begin
            hold_state = 1;
            response_hold_frame = rx_frame + 1;
          end
        end
      end

      // FFT engine: hold of the response, of the body, or random stalls
      if (hold_state == 1 && response_hold_frame >= 0 && fft_out_valid && !fft_out_ready) begin
        if (response_hold_frame >= MAX_FRAMES || !sof_seen[response_hold_frame + 1]) begin
          error($sformatf("frame %0d response offered before the next frame started", response_hold_frame));
          hold_release = cycle;
        end else begin
          hold_release = sof_cycle[response_hold_frame + 1] + sample_offset(
              response_hold_frame == response_beyond_frame ? RESPONSE_LAST_SAMPLE + 1 : RESPONSE_LAST_SAMPLE);
        end
        response_hold_offset[response_hold_frame] = cycle - sof_cycle[response_hold_frame];
        response_refusals[response_hold_frame] = refusals;
        hold_started = cycle;
        hold_state = 2;
      end else if (hold_state == 1 && fft_out_valid && !fft_out_ready) begin
        if (rx_frame >= MAX_FRAMES || !sof_seen[rx_frame + 1]) begin
          error($sformatf("frame %0d body offered before the next frame started", rx_frame));
          hold_release = cycle;
        end else begin
          hold_release = sof_cycle[rx_frame + 1] +
                         sample_offset(hold_beyond ? BODY_RELEASE_SAMPLE + 250 : BODY_RELEASE_SAMPLE - 10);
        end
        hold_started = cycle;
        hold_state = 2;
        if (hold_beyond) refusals_before_beyond = refusals;
      end
      if (hold_state == 2 && cycle + 1 >= hold_release) begin
        if (response_hold_frame >= 0) response_hold_cycles[response_hold_frame] = cycle + 1 - hold_started;
        else if (hold_beyond) hold_beyond_cycles = cycle + 1 - hold_started;
        else hold_within_cycles = cycle + 1 - hold_started;
        response_hold_frame = -1;
        hold_state = 0;
      end
      if (hold_state == 0 && long_hold_frame >= 0 && rx_frame == long_hold_frame && rx_count == CARRIERS + BODY_HOLD_WORD &&
          fft_out_valid) begin
        hold_state = 3;
        hold_started = cycle;
        hold_release = cycle + BODY_HOLD_CYCLES;
        long_hold_frame = -1;
      end
      if (hold_state == 3 && cycle + 1 >= hold_release) hold_state = 0;
      if (hold_state != 0) fft_out_ready <= 1'b0;
      else fft_out_ready <= (core_random_below(100) >= fft_stall_pct);

      // FFT engine: answers, H then Y
      if (fft_in_valid && fft_in_ready) begin
        if (tx_is_y) y_accept.push_back(cycle);
        if (tx_is_y && tx_frame == dm_hold_frame && tx_index == CARRIERS - 1 && dm_hold_state == 0) begin
          dm_hold_state = 1;
          dm_hold_started = cycle;
        end
        tx_index++;
        if (tx_index == CARRIERS) tx_active = 1'b0;
      end
      if (!tx_active && job_frame.size() > 0 && cycle >= job_ready[0]) begin
        tx_active = 1'b1;
        tx_frame = job_frame.pop_front();
        tx_is_y = job_is_y.pop_front();
        void'(job_ready.pop_front());
        tx_index = 0;
        if (tx_is_y) y_frames.push_back(tx_frame);
      end
      if (!fft_in_valid || fft_in_ready) begin
        if (tx_active && tx_frame <= last_output && (hold_tail() || core_random_below(100) >= fft_gap_pct)) begin
          fft_in_valid <= 1'b1;
          {fft_in_last, fft_in_data} <= fft_in_mem[tx_frame * FFT_WORDS + (tx_is_y ? CARRIERS : 0) + tx_index];
        end else if (tx_active && tx_frame > last_output) begin
          tx_active = 1'b0;
          fft_in_valid <= 1'b0;
        end else begin
          fft_in_valid <= 1'b0;
        end
      end
    end

    // demapper
    if (rst_n && dm_valid && dm_ready) begin
      if (dm_count == 0) begin
        if (y_frames.size() == 0) begin
          error("dm word with no frame answered since the last core reset");
          dm_frame = MAX_FRAMES;
        end else begin
          dm_frame = y_frames.pop_front();
        end
      end
      if (dm_frame <= last_output) begin
        if ({dm_last, dm_data} != dm_mem[dm_frame * CARRIERS + dm_count]) begin
          dm_mismatches++;
          carrier_mismatches[dm_frame]++;
          if (dm_mismatches <= report_limit)
            $display("MISMATCH dm frame %0d subcarrier %0d: expected %s got %s", dm_frame, dm_count,
                     hex33(dm_mem[dm_frame * CARRIERS + dm_count]), hex33({dm_last, dm_data}));
          error($sformatf("dm mismatch, frame %0d subcarrier %0d", dm_frame, dm_count));
        end
        if (dm_mem[dm_frame * CARRIERS + dm_count][7:0] == 8'h00) csi_zero_words++;
      end
      if (y_accept.size() == 0) begin
        error($sformatf("dm word for frame %0d subcarrier %0d before its Y was taken", dm_frame, dm_count));
      end else begin
        if (int'(cycle - y_accept[0]) > eq_latency_max) eq_latency_max = int'(cycle - y_accept[0]);
        void'(y_accept.pop_front());
        latency_words++;
      end
      dm_words++;
      dm_count++;
      if (dm_count == CARRIERS) begin
        if (dm_frame <= MAX_FRAMES) dm_done[dm_frame] = 1'b1;
        dm_frames_done++;
        frames_since_reset++;
        dm_count = 0;
      end
    end
    // Directed hold, released once the next frame's Y has been on offer for 20 cycles. The release is a
    // train of single-cycle pulses, so that the next frame's first Y reaches the equalizer while the
    // held frame's last subcarriers are still in its first stages.
    if (dm_hold_state == 1 && fft_in_valid && tx_is_y && tx_frame == dm_hold_frame + 1) dm_hold_offered++;
    if (dm_hold_state == 1 && dm_hold_offered >= 20) begin
      dm_hold_state = 2;
      dm_hold_cycles = cycle - dm_hold_started;
    end else if (dm_hold_state == 2) begin
      dm_pulse_cycles++;
      if (dm_pulse_cycles == 96) dm_hold_state = 3;
    end

    if (dm_burst > 0) dm_burst--;
    else if (dm_stall_pct > 0 && core_random_below(500) == 0) dm_burst = 20 + core_random_below(200);
    if (dm_hold_state == 1) dm_ready <= 1'b0;
    else if (dm_hold_state == 2) dm_ready <= (dm_pulse_cycles % 8 == 0);
    else if (dm_stall_pct == 0 || hold_tail()) dm_ready <= 1'b1;
    else dm_ready <= (dm_burst == 0) && (core_random_below(100) >= dm_stall_pct);

    // front end: one sample each 1000/63 cycles, a refused sample held until taken
    if (fe_valid && fe_ready && rst_n) begin
      // an early start of the clear_twice run only sets SOF_LOST
      if (fe_index == early_index) early_taken = cycle;
      if (fe_sof && fe_index != early_index) begin
        int frame;
        frame = fe_index / FRAME_SAMPLES;
        if (fe_synthetic) frame = 0;
        if (frame <= MAX_FRAMES) begin
          sof_cycle[frame] = cycle;
          sof_seen[frame] = 1'b1;
        end
        sof_pending.push_back(frame);
        if (relock) begin
          lock_frame = frame;
          locks++;
          relock = 1'b0;
        end
      end
      if (!fe_synthetic && cfg_every_frame && fe_index % FRAME_SAMPLES == CFG_SAMPLE &&
          fe_index / FRAME_SAMPLES + 1 < frames)
      begin
        cfg_request[cfg_requests] = fe_index / FRAME_SAMPLES + 1;
        cfg_requests++;
      end
      fe_wait = fe_burst ? 0 : sample_offset(fe_index + 1) - sample_offset(fe_index) - 2;
      fe_index++;
      fe_valid <= 1'b0;
    end else if (fe_valid && !fe_ready && rst_n && edges_since_reset > 4) begin
      refusals++;
    end
    if (fe_enable && !fe_valid && fe_index < fe_limit && !(fe_index == fe_hold_index && cycle < fe_hold_release)) begin
      if ((!fe_started || fe_wait <= 0) && !early_wait()) begin
        fe_started = 1'b1;
        fe_valid <= 1'b1;
        {fe_sof, fe_data} <= sample_word(fe_index);
      end else if (fe_wait > 0) begin
        fe_wait--;
      end
    end
  end

  // AHB-LITE MASTER
  int ahb_errors = 0;
  bit ahb_busy = 1'b0;
  bit irq_steady = 1'b0;          // a status bit with its interrupt enabled is set and not cleared

  always @(posedge ahb_hclk) begin
    if (ahb_hresetn && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)) begin
      ahb_errors++;
      if (ahb_errors <= 3) error($sformatf("AHB slave answer hreadyout %b hresp %b", ahb_hreadyout, ahb_hresp));
    end
    if (irq_steady && ahb_irq !== 1'b1) error("ahb_irq fell while its status bit was set");
  end

  // The master drives 1 ns after each hclk edge and takes read data through a flop on the edge,
  // so that nothing it does races with the block's own sampling of that edge.
  localparam real AHB_SKEW_NS = 1.0;
  logic [31:0] ahb_rdata_edge;

  always @(posedge ahb_hclk) ahb_rdata_edge <= ahb_hrdata;

  task automatic ahb_step();
    @(posedge ahb_hclk);
    #(AHB_SKEW_NS);
  endtask

  // with now set, the caller is already 1 ns after an edge
  task automatic ahb_take(input bit now);
    if (!now) ahb_step();
    while (ahb_busy) ahb_step();
    ahb_busy = 1'b1;
  endtask

  task automatic ahb_give();
    ahb_busy = 1'b0;
  endtask

  task automatic ahb_address(input logic [11:0] addr, input bit write, input logic [2:0] size);
    ahb_hsel = 1'b1;
    ahb_haddr = addr;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    ahb_hsize = size;
  endtask

  task automatic ahb_idle();
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
  endtask

  // Each raw transfer starts 1 ns after an hclk edge and returns 1 ns after the edge that ends it.
  task automatic ahb_write_raw(input logic [11:0] addr, input logic [31:0] data, input logic [2:0] size);
    ahb_address(addr, 1'b1, size);
    ahb_step();
    ahb_idle();
    ahb_hwdata = data;
    ahb_step();
  endtask

  task automatic ahb_read_raw(input logic [11:0] addr, output logic [31:0] data);
    ahb_address(addr, 1'b0, 3'b010);
    ahb_step();
    ahb_idle();
    ahb_step();
    data = ahb_rdata_edge;
  endtask

  // write, then a read of the same address in the write's data phase
  task automatic ahb_write_read_raw(input logic [11:0] addr, input logic [31:0] data, output logic [31:0] rdata);
    ahb_address(addr, 1'b1, 3'b010);
    ahb_step();
    ahb_address(addr, 1'b0, 3'b010);
    ahb_hwdata = data;
    ahb_step();
    ahb_idle();
    ahb_step();
    rdata = ahb_rdata_edge;
  endtask

  // Two STATUS writes whose data phases end gap hclk cycles apart. With a gap of one, the second address
  // phase is the first data phase.
  task automatic ahb_status_pair_raw(input int gap, input logic [31:0] first, input logic [31:0] second);
    ahb_address(ADDR_STATUS, 1'b1, 3'b010);
    ahb_step();
    for (int n = 1; n <= gap + 1; n++) begin
      if (n == gap) ahb_address(ADDR_STATUS, 1'b1, 3'b010);
      else ahb_idle();
      if (n == 1) ahb_hwdata = first;
      if (n == gap + 1) ahb_hwdata = second;
      ahb_step();
    end
  endtask

  task automatic ahb_write(input logic [11:0] addr, input logic [31:0] data);
    ahb_take(1'b0);
    ahb_write_raw(addr, data, 3'b010);
    ahb_give();
  endtask

  task automatic ahb_read(input logic [11:0] addr, output logic [31:0] data);
    ahb_take(1'b0);
    ahb_read_raw(addr, data);
    ahb_give();
  endtask

  task automatic ahb_expect(input logic [11:0] addr, input logic [31:0] expected, input string what);
    logic [31:0] data;
    ahb_read(addr, data);
    if (data !== expected)
      error($sformatf("%s: register 0x%03h read 0x%08h, expected 0x%08h", what, addr, data, expected));
  endtask

  task automatic expect_defaults(input string what);
    ahb_expect(ADDR_ID, ID_VALUE, what);
    ahb_expect(ADDR_CTRL, CTRL_RESET, what);
    ahb_expect(ADDR_FLOOR, FLOOR_RESET, what);
    ahb_expect(ADDR_CSI, CSI_RESET, what);
    ahb_expect(ADDR_IRQ_EN, 32'h0, what);
  endtask

  task automatic write_config(input logic [31:0] cfg);
    ahb_write(ADDR_CTRL, {30'h0, cfg[1:0]});
    ahb_write(ADDR_FLOOR, {16'h0, cfg[31:16]});
    ahb_write(ADDR_CSI, {27'h0, cfg[12:8]});
  endtask

  task automatic expect_config(input logic [31:0] cfg, input string what);
    ahb_expect(ADDR_CTRL, {30'h0, cfg[1:0]}, what);
    ahb_expect(ADDR_FLOOR, {16'h0, cfg[31:16]}, what);
    ahb_expect(ADDR_CSI, {27'h0, cfg[12:8]}, what);
  endtask

  // per-frame configuration, written when frame F's sample 1,000 is taken
  task automatic config_writer();
    int written;
    written = 0;
    forever begin
      @(posedge clk);
      if (written < cfg_requests) begin
        write_config(cfg_mem[cfg_request[written]]);
        written++;
      end
    end
  endtask

  // STATUS polling: waits until (STATUS & mask) == value, up to a number of reads
  task automatic status_wait(input logic [31:0] mask, input logic [31:0] value, input int reads, input string what,
                             output logic [31:0] status);
    int n;
    for (n = 0; n < reads; n++) begin
      ahb_read(ADDR_STATUS, status);
      if ((status & mask) == value) break;
    end
    if ((status & mask) != value)
      error($sformatf("%s: STATUS read 0x%08h after %0d reads, expected 0x%08h under mask 0x%08h",
                      what, status, reads, value, mask));
  endtask

  // A status bit once seen set stays set on every read until STATUS is written, and so does the
  // interrupt that it enables.
  task automatic status_stays(input int bit_index, input int reads, input string what);
    logic [31:0] status;
    repeat (2) @(posedge ahb_hclk);
    irq_steady = 1'b1;
    for (int n = 0; n < reads; n++) begin
      ahb_read(ADDR_STATUS, status);
      if (!status[bit_index]) error($sformatf("%s: STATUS read 0x%08h on read %0d after the bit was seen", what, status, n));
    end
    irq_steady = 1'b0;
  endtask

  // RESETS
  int core_resets = 0;

  // minimum length: four clk cycles, from any phase
  task automatic core_reset_pulse();
    rst_n = 1'b0;
    core_resets++;
    #(4.0 * period_ns);
    rst_n = 1'b1;
  endtask

  // minimum length: one hclk cycle; called 1 ns after an hclk edge with the bus taken, and returns
  // 1 ns after the edge that sees the reset, so that the next transfer falls in the first cycle after it
  task automatic ahb_reset_pulse();
    ahb_idle();
    ahb_hresetn = 1'b0;
    ahb_step();
    ahb_hresetn = 1'b1;
  endtask

  // first access after a core reset: in the first hclk cycle after rst_n rises
  task automatic check_after_core_reset(input logic [31:0] cfg, input string what);
    logic [31:0] data;
    ahb_take(1'b0);
    ahb_read_raw(ADDR_CTRL, data);
    ahb_give();
    if (data !== {30'h0, cfg[1:0]})
      error($sformatf("%s: CTRL read 0x%08h in the first cycle after core reset, expected 0x%08h", what, data,
                      {30'h0, cfg[1:0]}));
    expect_config(cfg, what);
  endtask

  // AHB reset alone with a read in the first cycle after it
  task automatic ahb_reset_and_check(input string what);
    logic [31:0] data;
    ahb_take(1'b0);
    ahb_reset_pulse();
    ahb_read_raw(ADDR_CTRL, data);
    ahb_give();
    if (data !== CTRL_RESET)
      error($sformatf("%s: CTRL read 0x%08h in the first cycle after AHB reset", what, data));
    expect_defaults(what);
  endtask

  // both resets, in random order and overlap
  task automatic both_resets(input string what);
    int core_delay;
    int ahb_delay;
    core_delay = random_below(12);
    ahb_delay = random_below(5);
    fork
      begin
        #(core_delay * period_ns + random_below(1000) * period_ns / 1000.0);
        core_reset_pulse();
      end
      begin
        logic [31:0] data;
        ahb_take(1'b0);
        repeat (ahb_delay) ahb_step();
        ahb_reset_pulse();
        ahb_read_raw(ADDR_CSI, data);
        ahb_give();
        if (data !== CSI_RESET) error($sformatf("%s: CSI read 0x%08h in the first cycle after AHB reset", what, data));
      end
    join
    check_after_core_reset(CFG_DEFAULT, what);
    expect_defaults(what);
  endtask

  // AHB reset alone with frames counted in the core. The bridge waits 7 hclk cycles after the reset before
  // it takes a snapshot, so every read whose address phase ends in that time shows FRAMES at 0, and a
  // later read shows the core's count again.
  task automatic ahb_reset_frames(input string what);
    logic [31:0] data;
    logic [31:0] status;
    ahb_take(1'b0);
    ahb_reset_pulse();
    for (int n = 0; n < 4; n++) begin
      ahb_read_raw(ADDR_STATUS, data);
      if (data[15:0] !== 16'h0)
        error($sformatf("%s: STATUS read 0x%08h %0d hclk cycles after AHB reset, FRAMES 0 expected", what, data,
                        2 * n + 1));
    end
    ahb_give();
    status_wait(32'hFFFF, frames_since_reset, 40, what, status);
  endtask

  // WAITING
  function automatic bit frame_checked(input int frame);
    return fft_done[frame] && dm_done[frame];
  endfunction

  task automatic wait_cycle(input longint target);
    while (cycle < target) @(posedge clk);
  endtask

  task automatic wait_frames(input int first, input int last);
    int frame;
    for (frame = first; frame <= last; frame++)
      while (!frame_checked(frame)) @(posedge clk);
  endtask

  task automatic wait_lock(input int previous_locks);
    while (locks == previous_locks) @(posedge clk);
  endtask

  // VECTORS
  function automatic bit file_exists(input string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0) return 1'b0;
    $fclose(fd);
    return 1'b1;
  endfunction

  task automatic load_case();
    string dir;
    string names [6];
    dir = {"tests/cases/", case_name, "/"};
    names = '{"info.hex", "fe.hex", "cfg.hex", "fft_out.hex", "fft_in.hex", "dm.hex"};
    foreach (names[n]) begin
      if (!file_exists({dir, names[n]})) begin
        $display("missing vector file %s%s", dir, names[n]);
        $display("BENCH FAIL missing vector file %s%s", dir, names[n]);
        $finish;
      end
    end
    $readmemh({dir, "info.hex"}, info_mem);
    case_frames = int'(info_mem[0]);
    case_samples = int'(info_mem[1]);
    if (frames == 0 || frames > case_frames) frames = case_frames;
    if (frames > MAX_FRAMES) frames = MAX_FRAMES;
    if (frames < 2) begin
      $display("BENCH FAIL case %s has %0d frames, at least two are needed", case_name, case_frames);
      $finish;
    end
    last_output = frames - 2;
    fe_limit = (frames * FRAME_SAMPLES < case_samples) ? frames * FRAME_SAMPLES : case_samples;
    $readmemh({dir, "fe.hex"}, fe_mem, 0, fe_limit - 1);
    $readmemh({dir, "cfg.hex"}, cfg_mem, 0, frames - 1);
    $readmemh({dir, "fft_out.hex"}, fft_out_mem, 0, (last_output + 1) * FFT_WORDS - 1);
    $readmemh({dir, "fft_in.hex"}, fft_in_mem, 0, (last_output + 1) * FFT_WORDS - 1);
    $readmemh({dir, "dm.hex"}, dm_mem, 0, (last_output + 1) * CARRIERS - 1);
    $display("case %s: %0d frames in the case, %0d streamed, output checked for frames 0 to %0d",
             case_name, case_frames, frames, last_output);
  endtask

  function automatic bit config_constant();
    for (int f = 1; f < frames; f++)
      if (cfg_mem[f] != cfg_mem[0]) return 1'b0;
    return 1'b1;
  endfunction

  function automatic bit config_changes(input logic [31:0] mask);
    for (int f = 1; f < frames; f++)
      if ((cfg_mem[f] & mask) != (cfg_mem[f - 1] & mask)) return 1'b1;
    return 1'b0;
  endfunction

  // STREAM START
  task automatic start_stream();
    @(posedge clk);
    fe_enable = 1'b1;
    while (!sof_seen[0]) @(posedge clk);
  endtask

  task automatic start_case_stream(input bit write_first);
    if (write_first) begin
      write_config(cfg_mem[0]);
      repeat (20) @(posedge ahb_hclk);
    end
    start_stream();
  endtask

  // SCENARIOS
  task automatic run_plain();
    start_case_stream(1'b1);
    wait_frames(0, last_output);
  endtask

  task automatic run_ahb_first();
    logic [31:0] data;
    logic [31:0] status;

    // write and read back from the first cycle after reset
    ahb_write_read_raw(ADDR_CTRL, 32'h3, data);
    ahb_give();
    if (data !== 32'h3) error($sformatf("read-after-write of CTRL in the first cycles after reset: 0x%08h", data));
    ahb_expect(ADDR_CTRL, 32'h3, "CTRL after the first write");

    // reset values, first access in the first cycle after an AHB reset
    ahb_take(1'b0);
    ahb_reset_pulse();
    ahb_read_raw(ADDR_ID, data);
    ahb_give();
    if (data !== ID_VALUE) error($sformatf("ID read 0x%08h in the first cycle after AHB reset", data));
    expect_defaults("reset values");
    ahb_expect(ADDR_STATUS, 32'h0, "STATUS reset value");

    // read-after-write on one address
    begin
      logic [11:0] addrs [4];
      logic [31:0] values [4];
      logic [31:0] masks [4];
      addrs = '{ADDR_CTRL, ADDR_FLOOR, ADDR_CSI, ADDR_IRQ_EN};
      values = '{32'h2, 32'hA5C3, 32'h15, 32'h1};
      masks = '{32'h3, 32'hFFFF, 32'h1F, 32'h3};
      for (int n = 0; n < 4; n++) begin
        ahb_take(1'b0);
        ahb_write_read_raw(addrs[n], values[n], data);
        ahb_give();
        if (data !== values[n])
          error($sformatf("read-after-write of 0x%03h returned 0x%08h, written 0x%08h", addrs[n], data, values[n]));
        ahb_take(1'b0);
        ahb_write_read_raw(addrs[n], 32'hFFFF_FFFF, data);
        ahb_give();
        if (data !== masks[n])
          error($sformatf("all-ones write to 0x%03h read back 0x%08h, fields are 0x%08h", addrs[n], data, masks[n]));
      end
      ahb_write(ADDR_CTRL, 32'h1);
      ahb_write(ADDR_FLOOR, 32'h1234);
      ahb_write(ADDR_CSI, 32'h9);
      ahb_write(ADDR_IRQ_EN, 32'h0);
    end

    // unmapped addresses and the read-only ID
    begin
      logic [11:0] holes [5];
      holes = '{12'h018, 12'h01C, 12'h100, 12'h7FC, 12'hFFC};
      for (int n = 0; n < 5; n++) begin
        ahb_write(holes[n], 32'hFFFF_FFFF);
        ahb_expect(holes[n], 32'h0, "unmapped address");
      end
    end
    ahb_write(ADDR_ID, 32'h0);
    ahb_expect(ADDR_ID, ID_VALUE, "ID after a write");
    ahb_expect(ADDR_CTRL, 32'h1, "CTRL after writes to unmapped addresses");
    ahb_expect(ADDR_FLOOR, 32'h1234, "FLOOR after writes to unmapped addresses");
    ahb_expect(ADDR_CSI, 32'h9, "CSI after writes to unmapped addresses");
    ahb_expect(ADDR_IRQ_EN, 32'h0, "IRQ_EN after writes to unmapped addresses");

    // byte and halfword accesses act as word accesses, haddr[1:0] ignored
    ahb_take(1'b0);
    ahb_write_raw(12'h00B, 32'h0000_5A5A, 3'b000);
    ahb_write_raw(12'h00E, 32'h0000_0007, 3'b001);
    ahb_give();
    ahb_expect(ADDR_FLOOR, 32'h5A5A, "byte write to 0x00B");
    ahb_expect(ADDR_CSI, 32'h7, "halfword write to 0x00E");

    // register file works while the core is in reset
    rst_n = 1'b0;
    core_resets++;
    ahb_write(ADDR_CTRL, 32'h2);
    ahb_expect(ADDR_CTRL, 32'h2, "CTRL written during core reset");
    rst_n = 1'b1;
    check_after_core_reset({16'h5A5A, 3'b0, 5'h7, 6'b0, 2'h2}, "first access after core reset");
    write_config(CFG_DEFAULT);

    // SOF_LOST from an early frame start, interrupt and clear
    ahb_write(ADDR_IRQ_EN, 32'h2);
    fe_synthetic = 1'b1;
    fe_limit = 160;
    start_stream();
    status_wait(32'h1 << STATUS_SOF_LOST, 32'h1 << STATUS_SOF_LOST, 400, "early frame start", status);
    repeat (2) @(posedge ahb_hclk);
    if (ahb_irq !== 1'b1) error("ahb_irq low with SOF_LOST and IRQ_EN[1] set");
    ahb_write(ADDR_IRQ_EN, 32'h1);
    repeat (2) @(posedge ahb_hclk);
    if (ahb_irq !== 1'b0) error("ahb_irq high with SOF_LOST set and IRQ_EN[1] clear");
    ahb_write(ADDR_IRQ_EN, 32'h2);
    while (fe_index < fe_limit) @(posedge clk);
    status_stays(STATUS_SOF_LOST, 8, "SOF_LOST after an early frame start");
    ahb_write(ADDR_STATUS, 32'h0);
    status_wait(32'h7 << STATUS_HOLD, 32'h0, 1, "first read after STATUS clear", status);
    repeat (2) @(posedge ahb_hclk);
    if (ahb_irq !== 1'b0) error("ahb_irq high after STATUS clear");
    ahb_expect(ADDR_IRQ_EN, 32'h2, "IRQ_EN after STATUS clear");

    // second early start after the clear, with the clear toggle back at its reset value
    fe_limit = 260;
    status_wait(32'h1 << STATUS_SOF_LOST, 32'h1 << STATUS_SOF_LOST, 400, "second early frame start", status);
    status_stays(STATUS_SOF_LOST, 8, "SOF_LOST after the second early frame start");
    while (fe_index < fe_limit) @(posedge clk);
    ahb_write(ADDR_STATUS, 32'h0);
    status_wait(32'h7 << STATUS_HOLD, 32'h0, 1, "first read after the second STATUS clear", status);
    repeat (2) @(posedge ahb_hclk);
    if (ahb_irq !== 1'b0) error("ahb_irq high after the second STATUS clear");
  endtask

  task automatic run_rst_core();
    logic [31:0] programmed;
    int previous_locks;
    longint reset_cycle;
    if (!config_constant() || cfg_mem[0] == CFG_DEFAULT) begin
      error($sformatf("case %s does not hold one non-default configuration in every frame", case_name));
      return;
    end
    programmed = cfg_mem[0];

    // even number of configuration writes, then no write after the reset
    write_config(programmed);
    write_config(programmed);
    repeat (20) @(posedge ahb_hclk);
    start_stream();

    // core reset alone, within 10,000 cycles of frame 1's start, or inside frame 0 for a short case
    if (last_output >= 2) wait_cycle(sof_cycle[0] + FRAME_CYCLES - 10000 + random_below(20000));
    else wait_cycle(sof_cycle[0] + 20000 + random_below(50000));
    #(random_below(1000) * period_ns / 1000.0);
    previous_locks = locks;
    reset_cycle = cycle;
    core_reset_pulse();
    check_after_core_reset(programmed, "registers after core reset");
    wait_lock(previous_locks);
    $display("core reset at cycle %0d, %0d cycles after frame 0 started, block locked again at frame %0d", reset_cycle,
             reset_cycle - sof_cycle[0], lock_frame);
    if (lock_frame > last_output) begin
      error($sformatf("no frame to check after the core reset (locked at frame %0d)", lock_frame));
      return;
    end
    wait_frames(lock_frame, last_output);
  endtask

  task automatic run_resets();
    logic [31:0] junk;
    logic [31:0] data;
    int previous_locks;
    int ahb_frame;
    longint reset_cycle;
    junk = 32'h0100_0301;     // TX2 negative, CSI_SHIFT 3, FLOOR 0x100
    for (int f = 1; f < frames; f++)
      if (cfg_mem[f] != CFG_DEFAULT) begin
        error($sformatf("case %s is not on the default configuration from frame 1", case_name));
        return;
      end

    // config write against a core reset at every clk cycle of the crossing
    for (int d = 0; d < 48; d++) begin
      logic [31:0] value;
      value = 32'h10 + d % 16;
      ahb_write(ADDR_CSI, value);
      #(d * period_ns + random_below(1000) * period_ns / 1000.0);
      core_reset_pulse();
      ahb_take(1'b0);
      ahb_read_raw(ADDR_CSI, data);
      ahb_give();
      if (data !== value)
        error($sformatf("sweep %0d: CSI read 0x%08h after a core reset, written 0x%08h", d, data, value));
      repeat (30) @(posedge ahb_hclk);
    end

    // config write against an AHB reset at every hclk cycle of the crossing
    for (int d = 0; d < 16; d++) begin
      ahb_write(ADDR_CSI, 32'h10 + d);
      ahb_take(1'b1);
      repeat (d) ahb_step();
      ahb_reset_pulse();
      ahb_read_raw(ADDR_CSI, data);
      ahb_give();
      if (data !== CSI_RESET)
        error($sformatf("sweep %0d: CSI read 0x%08h in the first cycle after AHB reset", d, data));
      repeat (30) @(posedge ahb_hclk);
    end

    // config write against both resets
    for (int d = 0; d < 24; d++) begin
      ahb_write(ADDR_CSI, 32'h10 + d);
      #(d * period_ns);
      both_resets($sformatf("sweep %0d of both resets", d));
      repeat (30) @(posedge ahb_hclk);
    end
    expect_defaults("after the sweeps");

    // mid-traffic: core reset alone in frame 0
    write_config(junk);
    repeat (20) @(posedge ahb_hclk);
    start_stream();
    wait_cycle(sof_cycle[0] + 2000 + random_below(8000));
    #(random_below(1000) * period_ns / 1000.0);
    previous_locks = locks;
    reset_cycle = cycle;
    core_reset_pulse();
    check_after_core_reset(junk, "core reset in frame 0");
    wait_lock(previous_locks);
    ahb_frame = lock_frame;
    $display("core reset alone at cycle %0d, %0d cycles into frame 0, locked again at frame %0d", reset_cycle,
             reset_cycle - sof_cycle[0], ahb_frame);

    // AHB reset alone before that frame's first correlation: the core must take the defaults
    wait_cycle(sof_cycle[ahb_frame] + 1000 + random_below(10000));
    ahb_reset_and_check("AHB reset alone");
    $display("AHB reset alone at cycle %0d, %0d cycles into frame %0d", cycle, cycle - sof_cycle[ahb_frame], ahb_frame);
    if (ahb_frame > last_output) begin
      error("no frame to check after the AHB reset");
      return;
    end
    wait_frames(ahb_frame, ahb_frame);

    // both resets after that frame is out, then the frames after the new lock
    if (ahb_frame + 2 <= last_output) begin
      wait_cycle(cycle + 5000 + random_below(30000));
      previous_locks = locks;
      reset_cycle = cycle;
      both_resets("both resets in mid-traffic");
      wait_lock(previous_locks);
      $display("both resets from cycle %0d, locked again at frame %0d", reset_cycle, lock_frame);
      wait_frames(lock_frame, last_output);
    end else begin
      wait_cycle(cycle + 5000 + random_below(30000));
      both_resets("both resets in mid-traffic");
      repeat (200) @(posedge clk);
      $display("both resets in mid-traffic at cycle %0d, no frame streamed after them", cycle);
    end
  endtask

  task automatic run_fft_hold();
    logic [31:0] status;
    hold_within_frame = 0;
    hold_beyond_frame = 1;
    response_within_frame = 2;
    response_beyond_frame = 3;
    if (last_output < 3) begin
      error("the hold run needs four output frames");
      return;
    end
    ahb_write(ADDR_IRQ_EN, 32'h1);
    start_case_stream(1'b1);
    wait_frames(0, 0);
    if (refusals != 0) error($sformatf("sample refused in %0d cycles with the body held up to the limit", refusals));
    status_wait(32'h1 << STATUS_HOLD, 32'h0, 1, "HOLD after a hold within the limit", status);
    if (ahb_irq !== 1'b0) error("ahb_irq high with no hold");
    $display("frame 0 body held %0d cycles, %0d cycles with a sample refused", hold_within_cycles, refusals);
    wait_frames(1, 1);
    $display("frame 1 body held %0d cycles, %0d cycles with a sample refused", hold_beyond_cycles,
             refusals - refusals_before_beyond);
    if (refusals - refusals_before_beyond == 0) error("no sample refused with the body held past the limit");
    status_wait(32'h1 << STATUS_HOLD, 32'h1 << STATUS_HOLD, 40, "HOLD after a hold past the limit", status);
    repeat (2) @(posedge ahb_hclk);
    if (ahb_irq !== 1'b1) error("ahb_irq low with HOLD and IRQ_EN[0] set");
    status_stays(STATUS_HOLD, 8, "HOLD after a hold past the limit");
    ahb_write(ADDR_STATUS, 32'hFFFF_FFFF);
    status_wait(32'h1 << STATUS_HOLD, 32'h0, 1, "first read after STATUS clear", status);
    repeat (2) @(posedge ahb_hclk);
    if (ahb_irq !== 1'b0) error("ahb_irq high after STATUS clear");

    // response held up to the allowance, then one sample longer
    wait_frames(2, 2);
    report_response_hold(2);
    if (refusals != response_refusals[2])
      error($sformatf("sample refused in %0d cycles with the response held up to the limit",
                      refusals - response_refusals[2]));
    status_wait(32'h1 << STATUS_HOLD, 32'h0, 1, "HOLD after a response hold within the limit", status);
    if (ahb_irq !== 1'b0) error("ahb_irq high after a response hold within the limit");
    wait_frames(3, 3);
    report_response_hold(3);
    status_wait(32'h1 << STATUS_HOLD, 32'h1 << STATUS_HOLD, 40, "HOLD after a response hold one sample past the limit",
                status);
    wait_frames(4, last_output);
  endtask

  // In scan mode rst_n bypasses the synchronizer, so fe_ready is high at the second clk edge after the release.
  task automatic scan_mode_reset();
    scan_mode = 1'b1;
    repeat (2) @(posedge clk);
    #(period_ns / 2.0);
    core_reset_pulse();
    repeat (2) @(posedge clk);
    #(period_ns / 2.0);
    if (fe_ready !== 1'b1) error("fe_ready low at the second clk edge after a core reset in scan mode");
    repeat (4) @(posedge clk);
    #(period_ns / 2.0);
    scan_mode = 1'b0;
    repeat (4) @(posedge clk);
  endtask

  task automatic run_clamp();
    run_plain();
    if (frames_since_reset == 0) error("no frame counted before the AHB reset");
    ahb_reset_frames("FRAMES after an AHB reset alone");
    scan_mode_reset();
  endtask

  // AHB reset against the first context after lock. The defaults leave the register file on the eighth
  // hclk edge after the release, and the core takes them on the third clk edge after that. Header sample
  // 944 is held so that frame 0 latches its context on the second of those edges: it must then run on the
  // programmed set whole, with no field from the defaults.
  task automatic run_race();
    realtime send_time;
    realtime clk_period;
    longint  first_edge;
    if (cfg_mem[0] == CFG_DEFAULT || cfg_mem[0][1:0] != CFG_DEFAULT[1:0]) begin
      error($sformatf("case %s does not start on a set that differs from the defaults in FLOOR and CSI alone", case_name));
      return;
    end
    fe_hold_index = HEADER_LAST;
    fe_hold_release = 64'h7fff_ffff_ffff_ffff;
    start_case_stream(1'b1);
    while (fe_index < HEADER_LAST) @(posedge clk);
    repeat (20) @(posedge clk);

    ahb_take(1'b0);
    ahb_reset_pulse();
    send_time = $realtime - AHB_SKEW_NS + 8 * 20.0;
    ahb_give();
    // The half period is rounded to the 1 ps precision, so edges are counted from the last one seen.
    clk_period = 2.0 * $rtoi(period_ns * 500.0 + 0.5) / 1000.0;
    first_edge = edge_index + longint'($ceil((send_time - edge_time) / clk_period));
    fe_hold_release = first_edge - RACE_LATCH_DELAY;
    if (fe_hold_release <= cycle) error("header sample 944 cannot be offered in time for the race");
    $display("AHB reset released at %.3f ns, defaults sent at %.3f ns, header sample 944 offered at cycle %0d",
             send_time - 8 * 20.0 + 1.0, send_time, fe_hold_release);
    expect_defaults("registers after the AHB reset");
    wait_frames(0, last_output);
  endtask

  // STATUS WRITES IN QUICK SUCCESSION
  // Each trial writes STATUS twice, with data phases that end gap hclk cycles apart, and lands one core
  // event on a chosen clk edge after the second data phase ends, counted from that hclk edge. An event
  // from the fourth edge on must be kept: STATUS reads it set 40 and 80 hclk cycles after the writes,
  // and ahb_irq follows SOF_LOST. A cleared event never comes back, so an event kept on one edge is kept
  // on every later one, and a bit set well before the writes reads clear after them.
  int      clear_lost = 0;
  int      clear_events = 0;
  realtime clear_phase_min = 100.0;   // first clk edge after the second data phase, in ns
  realtime clear_phase_max = 0.0;

  // The clk edge that follows a moment, numbered as cycle counts it, and its time. An edge within 10 ps
  // of the moment gives -1, since the order of the two clocks' events would then decide.
  function automatic longint edge_after(input realtime moment, output realtime edge_at);
    realtime clk_period;
    longint  steps;
    clk_period = 2.0 * $rtoi(period_ns * 500.0 + 0.5) / 1000.0;
    steps = longint'($floor((moment - edge_time) / clk_period)) + 1;
    edge_at = edge_time + steps * clk_period;
    if (edge_at - moment < 0.01 || moment - (edge_at - clk_period) < 0.01) return -1;
    return edge_index + steps;
  endfunction

  // events of the sweep: each waits at its port until it is offered
  function automatic int event_delay(input int event_bit);
    return SOF_LOST_DELAY;
  endfunction

  function automatic bit event_waiting(input int event_bit);
    if (event_bit == STATUS_SOF_LOST) return fe_index == early_index && !fe_valid;
    return 1'b0;
  endfunction

  function automatic longint event_taken(input int event_bit);
    if (event_bit == STATUS_SOF_LOST) return early_taken;
    return -1;
  endfunction

  task automatic event_offer(input int event_bit, input longint offer);
    if (event_bit == STATUS_SOF_LOST) early_offer = offer;
  endtask

  task automatic event_next(input int event_bit);
    if (event_bit == STATUS_SOF_LOST) begin
      early_index++;
      early_offer = 64'h7fff_ffff_ffff_ffff;
    end
  endtask

  task automatic event_now(input int event_bit, input string name);
    longint previous;
    logic [31:0] status;
    while (!event_waiting(event_bit)) @(posedge clk);
    previous = event_taken(event_bit);
    event_offer(event_bit, 0);
    while (event_taken(event_bit) == previous) @(posedge clk);
    event_next(event_bit);
    status_wait(32'h1 << event_bit, 32'h1 << event_bit, 40, {name, " from an event before the writes"}, status);
  endtask

  // One trial. With edge_number 0 there is no event.
  task automatic clear_trial(input int event_bit, input int gap, input int edge_number, output logic [31:0] first,
                             output logic [31:0] second, output logic irq_first, output logic irq_second);
    realtime second_end;
    realtime edge_at;
    longint  first_edge;
    longint  take;
    if (edge_number > 0) begin
      while (!event_waiting(event_bit)) @(posedge clk);
      repeat (16) @(posedge clk);
    end
    first_edge = -1;
    while (first_edge < 0) begin
      repeat (random_below(5)) @(posedge ahb_hclk);
      ahb_take(1'b0);
      second_end = $realtime - AHB_SKEW_NS + (gap + 2) * 20.0;
      first_edge = edge_after(second_end, edge_at);
      if (first_edge < 0) ahb_give();
    end
    if (edge_at - second_end < clear_phase_min) clear_phase_min = edge_at - second_end;
    if (edge_at - second_end > clear_phase_max) clear_phase_max = edge_at - second_end;
    take = first_edge + edge_number - 1 - event_delay(event_bit);
    if (edge_number > 0) begin
      if (take - 1 <= edge_index) error($sformatf("event for clk edge %0d cannot be offered in time", edge_number));
      event_offer(event_bit, take - 1);
    end
    ahb_status_pair_raw(gap, 32'hFFFF_FFFF, random32());
    ahb_give();
    repeat (40) @(posedge ahb_hclk);
    ahb_read(ADDR_STATUS, first);
    irq_first = ahb_irq;
    repeat (40) @(posedge ahb_hclk);
    ahb_read(ADDR_STATUS, second);
    irq_second = ahb_irq;
    if (edge_number > 0) begin
      if (event_taken(event_bit) != take)
        error($sformatf("event for clk edge %0d taken in cycle %0d, planned for cycle %0d", edge_number,
                        event_taken(event_bit), take));
      event_next(event_bit);
    end
  endtask

  task automatic clear_sweep(input int event_bit, input string name, input int first_edge_number,
                             input int last_edge_number);
    logic [31:0] first;
    logic [31:0] second;
    logic        irq_first;
    logic        irq_second;
    bit          kept;
    int          kept_from;
    int          lost;
    string       cleared;
    lost = 0;
    for (int gap = 1; gap <= CLEAR_GAPS; gap++) begin
      // a bit set well before the writes
      ahb_read(ADDR_STATUS, first);
      if (!first[event_bit]) event_now(event_bit, name);
      clear_trial(event_bit, gap, 0, first, second, irq_first, irq_second);
      if (first[event_bit] || second[event_bit])
        error($sformatf("%s set before two STATUS writes %0d hclk cycles apart: STATUS read 0x%08h and 0x%08h after them",
                        name, gap, first, second));
      if (irq_first !== first[STATUS_SOF_LOST] || irq_second !== second[STATUS_SOF_LOST])
        error($sformatf("ahb_irq %b and %b with STATUS read 0x%08h and 0x%08h, IRQ_EN 2", irq_first, irq_second, first,
                        second));

      // one event on each clk edge
      kept_from = 0;
      cleared = "";
      for (int edge_number = first_edge_number; edge_number <= last_edge_number; edge_number++) begin
        clear_trial(event_bit, gap, edge_number, first, second, irq_first, irq_second);
        kept = first[event_bit] && second[event_bit];
        if (first[event_bit] != second[event_bit])
          error($sformatf("%s on clk edge %0d after two STATUS writes %0d hclk cycles apart: STATUS read 0x%08h, then 0x%08h",
                          name, edge_number, gap, first, second));
        if (irq_first !== first[STATUS_SOF_LOST] || irq_second !== second[STATUS_SOF_LOST])
          error($sformatf("ahb_irq %b and %b with STATUS read 0x%08h and 0x%08h, IRQ_EN 2", irq_first, irq_second,
                          first, second));
        if (!kept) cleared = {cleared, $sformatf(" %0d", edge_number)};
        if (kept && kept_from == 0) kept_from = edge_number;
        if (!kept && kept_from != 0)
          error($sformatf("%s on clk edge %0d after two STATUS writes %0d hclk cycles apart cleared, kept on edge %0d",
                          name, edge_number, gap, kept_from));
        if (!kept && edge_number >= CLEAR_KEEP_EDGE) begin
          lost++;
          error($sformatf("%s on clk edge %0d after two STATUS writes %0d hclk cycles apart lost: STATUS read 0x%08h, ahb_irq %b",
                          name, edge_number, gap, first, irq_first));
        end
        if (edge_number >= CLEAR_KEEP_EDGE) clear_events++;
      end
      if (kept_from == 0)
        $display("clear_twice %s, writes %0d hclk cycles apart: cleared on every edge", name, gap);
      else
        $display("clear_twice %s, writes %0d hclk cycles apart: cleared on edges%s, kept from edge %0d", name, gap,
                 cleared == "" ? " none" : cleared, kept_from);
    end
    clear_lost += lost;
    $display("clear_twice %s: %0d events lost from clk edge %0d on", name, lost, CLEAR_KEEP_EDGE);
  endtask

  task automatic run_clear_twice();
    while (!event_waiting(STATUS_SOF_LOST)) @(posedge clk);
    ahb_write(ADDR_IRQ_EN, 32'h2);
    clear_sweep(STATUS_SOF_LOST, "SOF_LOST", 1, 12);
    early_index = -1;
    ahb_write(ADDR_IRQ_EN, 32'h0);
    $display("clear_twice: %0d of %0d events lost from clk edge %0d on; the first clk edge fell %.3f to %.3f ns after the data phase",
             clear_lost, clear_events, CLEAR_KEEP_EDGE, clear_phase_min, clear_phase_max);
    clear_twice_done = 1'b1;
  endtask

  task automatic report_response_hold(input int frame);
    $display("frame %0d response offered %0d cycles after the frame's first sample, held %0d cycles until frame %0d sample %0d, %0d cycles with a sample refused",
             frame, response_hold_offset[frame], response_hold_cycles[frame], frame + 1,
             frame == response_beyond_frame ? RESPONSE_LAST_SAMPLE + 1 : RESPONSE_LAST_SAMPLE,
             refusals - response_refusals[frame]);
    if (response_hold_cycles[frame] == 0) error($sformatf("frame %0d response hold did not take place", frame));
  endtask

  // FINAL CHECKS AND FIGURES
  task automatic check_frame_count();
    logic [31:0] status;
    status_wait(32'hFFFF, frames_since_reset, 40, "FRAMES", status);
    if (test_name != "fft_hold" && refusals > 0 && !status[STATUS_HOLD]) error("samples refused, HOLD clear");
  endtask

  task automatic report_figures();
    longint interval;
    longint largest;
    largest = 0;
    for (int f = 1; f < frames; f++) begin
      if (!sof_seen[f] || !sof_seen[f - 1]) continue;
      interval = sof_cycle[f] - sof_cycle[f - 1];
      if (interval > largest) largest = interval;
    end
    if (print_frame_figure) begin
      if (frames < 5 || !sof_seen[4]) error("frame_cycles needs five frame starts");
      else $display("FIGURE frame_cycles %0d", largest);
    end else if (largest > 0) begin
      $display("largest interval between frame starts: %0d cycles", largest);
    end
    if (dm_stall_pct == 0 && latency_words > 0) $display("FIGURE eq_latency_cycles %0d", eq_latency_max);
    if (response_start_last > 0)
      $display("first response words taken %0d to %0d cycles after their frames' first samples", response_start_first,
               response_start_last);
    $display("longest gap in a response with the engine ready: %0d cycles", response_gap_max);
    if (response_gap_max != 0) error($sformatf("response words %0d cycles apart with the engine ready", response_gap_max + 1));
  endtask

  // WATCHDOG
  longint watchdog_cycles = 0;

  always @(posedge clk) begin
    if (watchdog_cycles > 0 && cycle > watchdog_cycles) begin
      $display("watchdog: cycle %0d, %0d samples taken, fft_out %0d words, dm %0d words, locks %0d", cycle, fe_index,
               fft_words, dm_words, locks);
      if (errors > 0) $display("BENCH FAIL watchdog after %0d cycles in run %s, %0d errors before it, first: %s", cycle,
                               test_name, errors, first_error);
      else $display("BENCH FAIL watchdog after %0d cycles in run %s", cycle, test_name);
      $finish;
    end
  end

  // MAIN
  initial begin
    int first_hresetn_edge;
    realtime core_release;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("frames=%d", frames));
    void'($value$plusargs("report=%d", report_limit));
    void'($value$plusargs("period_ns=%f", period_ns));
    clear_twice = $test$plusargs("clear_twice");
    if (clear_twice) begin
      early_index = EARLY_FIRST;
      early_offer = 64'h7fff_ffff_ffff_ffff;
    end
    random_state = 32'h2545_f491 ^ (seed * 32'h9E37_79B9);
    random_state ^= random_state >> 16;
    random_state *= 32'h85EB_CA6B;
    random_state ^= random_state >> 13;
    random_state *= 32'hC2B2_AE35;
    random_state ^= random_state >> 16;
    if (random_state == 0) random_state = 1;
    for (int n = 0; n < 8; n++) void'(random32());
    core_random_state = random32() | 1;
    hclk_phase_ns = 1.0 + random_below(18000) / 1000.0;
    for (int f = 0; f <= MAX_FRAMES; f++) begin
      sof_seen[f] = 1'b0;
      fft_done[f] = 1'b0;
      dm_done[f] = 1'b0;
      response_mismatches[f] = 0;
      head_mismatches[f] = 0;
      body_mismatches[f] = 0;
      carrier_mismatches[f] = 0;
    end

    // run settings
    case (test_name)
      "workload": begin
        if (case_name == "") case_name = "workload";
        if (frames == 0) frames = 5;
        print_frame_figure = 1'b1;
      end
      "changes": begin
        if (case_name == "") case_name = "changes";
        if (frames == 0) frames = 5;
      end
      "twopath": begin
        if (case_name == "") case_name = "twopath";
        if (frames == 0) frames = 4;
      end
      "oneiter": begin
        if (case_name == "") case_name = "oneiter";
        if (frames == 0) frames = 3;
      end
      "floor": begin
        if (case_name == "") case_name = "floor";
        if (frames == 0) frames = 3;
      end
      "saturation": begin
        if (case_name == "") case_name = "saturation";
        if (frames == 0) frames = 3;
      end
      "rst_core": begin
        if (case_name == "") case_name = "oneiter";
        if (frames == 0) frames = 4;
        cfg_every_frame = 1'b0;
      end
      "ahb_first": begin
        case_name = "";
        cfg_every_frame = 1'b0;
      end
      "resets": begin
        if (case_name == "") case_name = "workload";
        if (frames == 0) frames = 5;
        cfg_every_frame = 1'b0;
      end
      "fft_hold": begin
        if (case_name == "") case_name = "workload";
        if (frames == 0) frames = 5;
      end
      "clamp": begin
        if (case_name == "") case_name = "clamp";
        if (frames == 0) frames = 3;
      end
      "race": begin
        if (case_name == "") case_name = "race";
        if (frames == 0) frames = 3;
        fe_burst = 1'b1;
        cfg_every_frame = 1'b0;
      end
      "wrap": begin
        if (case_name == "") case_name = "wrap";
        if (frames == 0) frames = 14;
        fe_burst = 1'b1;
      end
      "burst": begin
        if (case_name == "") case_name = "workload";
        if (frames == 0) frames = 5;
        fe_burst = 1'b1;
        long_hold_frame = 1;
      end
      "dm_stall": begin
        if (case_name == "") case_name = "series";
        if (frames == 0) frames = 6;
        dm_hold_frame = 0;
        dm_stall_pct = 40;
        fft_stall_pct = 20;
        fft_gap_pct = 20;
      end
      default: begin
        $display("BENCH FAIL unknown test %s", test_name);
        $finish;
      end
    endcase
    if (case_name != "") load_case();
    watchdog_cycles = longint'(frames + 2) * FRAME_CYCLES + 200000;
    $display("run %s, case %s, seed %0d, clk %.3f ns, hclk phase %.3f ns", test_name, case_name, seed, period_ns,
             hclk_phase_ns);

    // Both resets from time zero, released in random order. The core reset is released by a process of its
    // own and waited for at the end, with no fork and join: in the coverage build of the A1 bench, Verilator
    // split this initial block and lost a join's state (__Vfork_1__sync not declared).
    first_hresetn_edge = 2 + random_below(4);
    core_release = (8 + random_below(8)) * period_ns + random_below(1000) * period_ns / 1000.0;
    fork
      #(core_release) rst_n = 1'b1;
    join_none
    ahb_take(1'b1);
    if (test_name == "ahb_first") wait (rst_n);
    repeat (first_hresetn_edge) ahb_step();
    ahb_hresetn = 1'b1;
    if (test_name != "ahb_first") ahb_give();
    wait (rst_n);
    // In ahb_first the bus is still taken here, so that its first transfer falls in the first cycle after reset.
    if (test_name != "ahb_first") repeat (4) @(posedge ahb_hclk);

    fork
      config_writer();
    join_none
    if (clear_twice) begin
      fork
        run_clear_twice();
      join_none
    end

    case (test_name)
      "ahb_first": run_ahb_first();
      "rst_core": run_rst_core();
      "resets": run_resets();
      "fft_hold": run_fft_hold();
      "clamp": run_clamp();
      "race": run_race();
      default: run_plain();
    endcase
    if (clear_twice && !clear_twice_done) error("the clear_twice trials did not end with the run");

    // case checks
    if (test_name == "changes") begin
      if (!config_changes(32'h1)) error("case changes does not change TX2 polarity between frames");
      if (!config_changes(32'h2)) error("case changes does not change the iteration count between frames");
      if (!config_changes(32'hFFFF_1F00)) error("case changes does not change the thresholds between frames");
    end
    if (test_name == "oneiter" && (cfg_mem[0] & 32'h2) == 0) error("case oneiter does not set ONE_ITER");
    if (test_name == "floor" && csi_zero_words == 0) error("case floor has no subcarrier below the floor");
    if (test_name == "floor") begin
      logic [31:0] status;
      ahb_read(ADDR_STATUS, status);
      if (status[STATUS_FLOOR_SEEN]) error("FLOOR_SEEN set in revision A0");
    end
    if (test_name != "ahb_first") check_frame_count();
    if (dm_hold_frame >= 0) begin
      if (dm_hold_state != 3) error($sformatf("demapper hold after frame %0d did not take place", dm_hold_frame));
      else $display("demapper held %0d cycles from frame %0d's last Y until frame %0d's Y was on offer", dm_hold_cycles,
                    dm_hold_frame, dm_hold_frame + 1);
    end
    if (test_name == "workload" && refusals != 0) $display("sample refused in %0d cycles of the workload", refusals);

    // summary
    repeat (10) @(posedge clk);
    $display("fft_out words checked %0d, mismatches %0d; dm words checked %0d, mismatches %0d, CSI 0 words %0d",
             fft_words, fft_mismatches, dm_words, dm_mismatches, csi_zero_words);
    $display("frames out %0d, core resets %0d, locks %0d, samples taken %0d, cycles with a refusal %0d, cycles %0d",
             dm_frames_done, core_resets, locks, fe_index, refusals, cycle);
    for (int f = 0; f <= last_output; f++)
      if (response_mismatches[f] + head_mismatches[f] + body_mismatches[f] + carrier_mismatches[f] > 0)
        $display("frame %0d mismatches: response %0d, body words 0 to 254 %0d, body words 255 on %0d, dm %0d", f,
                 response_mismatches[f], head_mismatches[f], body_mismatches[f], carrier_mismatches[f]);
    report_figures();
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors, first: %s", errors, first_error);
    $finish;
  end

endmodule
