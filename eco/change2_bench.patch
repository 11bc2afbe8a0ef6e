diff -ruN a/tb/harwich_sfn_tb.sv b/tb/harwich_sfn_tb.sv
--- a/tb/harwich_sfn_tb.sv
+++ b/tb/harwich_sfn_tb.sv
@@ -17,6 +17,8 @@
   localparam int RACE_LATCH_DELAY = 3;      // cycles from taking frame 0's header sample 944 to its context load
   localparam int BODY_HOLD_CYCLES = 80000;
   localparam int SOF_LOST_DELAY = 3;        // clk edges from taking an early fe_sof to SOF_LOST in the core
+  localparam int FLOOR_SEEN_DELAY = 5;      // clk edges from taking a Y word below the floor to FLOOR_SEEN in the core
+  localparam int FLOOR_FRAME = 1;           // frame of the clear_twice run's subcarriers below the floor
   localparam int CLEAR_KEEP_EDGE = 4;       // a core event on this clk edge after a STATUS write's data phase, or later, is kept
   localparam int CLEAR_GAPS = 8;            // hclk cycles between the two data phases, 1 to this
   localparam int EARLY_FIRST = 100;         // first header sample of the clear_twice run's early frame starts
@@ -255,6 +257,11 @@
   longint response_start_last = 0;
   int     response_gap = 0;       // cycles without a response word while the engine is ready
   int     response_gap_max = 0;
+  int     floor_frame = -1;       // this frame's Y words wait from floor_index on, which is sent from cycle floor_offer
+  int     floor_index = 0;
+  longint floor_offer = 0;
+  longint floor_taken = -1;       // cycle in which that word was taken
+  int     floor_hits[$];          // the frame's subcarriers below the floor, from floor_index on
 
   // demapper
   int     y_frames[$];
@@ -309,6 +316,11 @@
     return dm_hold_state == 0 && tx_active && tx_is_y && tx_frame == dm_hold_frame && tx_index >= CARRIERS - 64;
   endfunction
 
+  function automatic bit floor_wait();
+    return floor_frame >= 0 && tx_is_y && tx_frame == floor_frame &&
+           (tx_index > floor_index || (tx_index == floor_index && cycle < floor_offer));
+  endfunction
+
   function automatic string transform_name(input int index);
     string name;
     name = (index < CARRIERS) ? "response" : "body";
@@ -501,6 +513,7 @@
           dm_hold_state = 1;
           dm_hold_started = cycle;
         end
+        if (tx_is_y && tx_frame == floor_frame && tx_index == floor_index) floor_taken = cycle;
         tx_index++;
         if (tx_index == CARRIERS) tx_active = 1'b0;
       end
@@ -513,7 +526,8 @@
         if (tx_is_y) y_frames.push_back(tx_frame);
       end
       if (!fft_in_valid || fft_in_ready) begin
-        if (tx_active && tx_frame <= last_output && (hold_tail() || core_random_below(100) >= fft_gap_pct)) begin
+        if (tx_active && tx_frame <= last_output && !floor_wait() &&
+            (hold_tail() || core_random_below(100) >= fft_gap_pct)) begin
           fft_in_valid <= 1'b1;
           {fft_in_last, fft_in_data} <= fft_in_mem[tx_frame * FFT_WORDS + (tx_is_y ? CARRIERS : 0) + tx_index];
         end else if (tx_active && tx_frame > last_output) begin
@@ -1334,21 +1348,25 @@
 
   // events of the sweep: each waits at its port until it is offered
   function automatic int event_delay(input int event_bit);
-    return SOF_LOST_DELAY;
+    return event_bit == STATUS_FLOOR_SEEN ? FLOOR_SEEN_DELAY : SOF_LOST_DELAY;
   endfunction
 
   function automatic bit event_waiting(input int event_bit);
     if (event_bit == STATUS_SOF_LOST) return fe_index == early_index && !fe_valid;
+    if (event_bit == STATUS_FLOOR_SEEN)
+      return tx_active && tx_is_y && tx_frame == floor_frame && tx_index == floor_index && !fft_in_valid;
     return 1'b0;
   endfunction
 
   function automatic longint event_taken(input int event_bit);
     if (event_bit == STATUS_SOF_LOST) return early_taken;
+    if (event_bit == STATUS_FLOOR_SEEN) return floor_taken;
     return -1;
   endfunction
 
   task automatic event_offer(input int event_bit, input longint offer);
     if (event_bit == STATUS_SOF_LOST) early_offer = offer;
+    if (event_bit == STATUS_FLOOR_SEEN) floor_offer = offer;
   endtask
 
   task automatic event_next(input int event_bit);
@@ -1356,6 +1374,31 @@
       early_index++;
       early_offer = 64'h7fff_ffff_ffff_ffff;
     end
+    if (event_bit == STATUS_FLOOR_SEEN) begin
+      void'(floor_hits.pop_front());
+      if (floor_hits.size() == 0) error("no subcarrier below the floor left for the clear_twice trials");
+      else floor_index = floor_hits[0];
+      floor_offer = 64'h7fff_ffff_ffff_ffff;
+    end
+  endtask
+
+  // The frame's subcarriers whose |H|^2, from the case's H answers, lies below FLOOR * 256. Each must
+  // have CSI 0 in the expected output.
+  task automatic find_floor_hits(input int frame);
+    logic signed [15:0] h_i;
+    logic signed [15:0] h_q;
+    longint power;
+    floor_hits.delete();
+    if (frame > last_output) return;
+    for (int j = 0; j < CARRIERS; j++) begin
+      {h_i, h_q} = fft_in_mem[frame * FFT_WORDS + j][31:0];
+      power = longint'(h_i) * h_i + longint'(h_q) * h_q;
+      if ((power >> 8) < longint'(cfg_mem[frame][31:16])) begin
+        floor_hits.push_back(j);
+        if (dm_mem[frame * CARRIERS + j][7:0] != 8'h00)
+          error($sformatf("frame %0d subcarrier %0d below the floor without CSI 0 in the case", frame, j));
+      end
+    end
   endtask
 
   task automatic event_now(input int event_bit, input string name);
@@ -1469,10 +1512,30 @@
   endtask
 
   task automatic run_clear_twice();
+    find_floor_hits(FLOOR_FRAME);
+    if (floor_hits.size() < 8 * CLEAR_GAPS) begin
+      error($sformatf("case %s has %0d subcarriers below the floor in frame %0d, the clear_twice trials need %0d",
+                      case_name, floor_hits.size(), FLOOR_FRAME, 8 * CLEAR_GAPS));
+      floor_hits.delete();
+    end else begin
+      floor_frame = FLOOR_FRAME;
+      floor_index = floor_hits[0];
+      floor_offer = 64'h7fff_ffff_ffff_ffff;
+    end
     while (!event_waiting(STATUS_SOF_LOST)) @(posedge clk);
     ahb_write(ADDR_IRQ_EN, 32'h2);
     clear_sweep(STATUS_SOF_LOST, "SOF_LOST", 1, 12);
     early_index = -1;
+
+    // FLOOR_SEEN from subcarriers below the floor, with the front end held meanwhile
+    if (floor_frame >= 0) begin
+      while (!event_waiting(STATUS_FLOOR_SEEN)) @(posedge clk);
+      fe_hold_index = fe_index + 1;
+      fe_hold_release = 64'h7fff_ffff_ffff_ffff;
+      clear_sweep(STATUS_FLOOR_SEEN, "FLOOR_SEEN", CLEAR_KEEP_EDGE, CLEAR_KEEP_EDGE + 6);
+      floor_frame = -1;
+      fe_hold_release = 0;
+    end
     ahb_write(ADDR_IRQ_EN, 32'h0);
     $display("clear_twice: %0d of %0d events lost from clk edge %0d on; the first clk edge fell %.3f to %.3f ns after the data phase",
              clear_lost, clear_events, CLEAR_KEEP_EDGE, clear_phase_min, clear_phase_max);
@@ -1487,6 +1550,46 @@
     if (response_hold_cycles[frame] == 0) error($sformatf("frame %0d response hold did not take place", frame));
   endtask
 
+  // FLOOR_SEEN: clear at reset, set by a frame with subcarriers below the floor, sticky through a frame
+  // without, cleared by a STATUS write, and clear while the equalizer idles after a last subcarrier below
+  // the floor, whose floor_hit then holds.
+  task automatic floor_seen_stays(input bit value, input int reads, input string what);
+    logic [31:0] status;
+    for (int n = 0; n < reads; n++) begin
+      ahb_read(ADDR_STATUS, status);
+      if (status[STATUS_FLOOR_SEEN] != value)
+        error($sformatf("%s: STATUS read 0x%08h on read %0d", what, status, n));
+      repeat (random_below(40)) @(posedge ahb_hclk);
+    end
+  endtask
+
+  task automatic run_floor_seen();
+    logic [31:0] status;
+    logic [31:0] mask;
+    mask = 32'h1 << STATUS_FLOOR_SEEN;
+    if (last_output != 3 || cfg_mem[0][31:16] != 0 || cfg_mem[1][31:16] == 0 || cfg_mem[2][31:16] != 0 ||
+        cfg_mem[3][31:16] == 0)
+      error($sformatf("case %s does not set FLOOR in frames 1 and 3 alone", case_name));
+
+    status_wait(mask, 0, 1, "FLOOR_SEEN after reset", status);
+    start_case_stream(1'b1);
+    wait_frames(0, 0);
+    floor_seen_stays(1'b0, 4, "FLOOR_SEEN after a frame with FLOOR 0");
+    wait_frames(1, 1);
+    status_wait(mask, mask, 40, "FLOOR_SEEN after a frame below the floor", status);
+    floor_seen_stays(1'b1, 8, "FLOOR_SEEN set");
+    wait_frames(2, 2);
+    floor_seen_stays(1'b1, 4, "FLOOR_SEEN through a frame with FLOOR 0");
+    ahb_write(ADDR_STATUS, 32'h0);
+    status_wait(mask, 0, 1, "first read after STATUS clear", status);
+    floor_seen_stays(1'b0, 8, "FLOOR_SEEN after STATUS clear");
+    wait_frames(3, 3);
+    status_wait(mask, mask, 40, "FLOOR_SEEN after frame 3", status);
+    ahb_write(ADDR_STATUS, 32'hFFFF_FFFF);
+    status_wait(mask, 0, 1, "first read after the second STATUS clear", status);
+    floor_seen_stays(1'b0, 24, "FLOOR_SEEN while the equalizer idles after subcarrier 3,779 below the floor");
+  endtask
+
   // FINAL CHECKS AND FIGURES
   task automatic check_frame_count();
     logic [31:0] status;
@@ -1589,6 +1692,10 @@
         if (case_name == "") case_name = "floor";
         if (frames == 0) frames = 3;
       end
+      "floor_seen": begin
+        if (case_name == "") case_name = "floor_seen";
+        if (frames == 0) frames = 5;
+      end
       "saturation": begin
         if (case_name == "") case_name = "saturation";
         if (frames == 0) frames = 3;
@@ -1681,6 +1788,7 @@
       "rst_core": run_rst_core();
       "resets": run_resets();
       "fft_hold": run_fft_hold();
+      "floor_seen": run_floor_seen();
       "clamp": run_clamp();
       "race": run_race();
       default: run_plain();
@@ -1698,7 +1806,7 @@
     if (test_name == "floor") begin
       logic [31:0] status;
       ahb_read(ADDR_STATUS, status);
-      if (status[STATUS_FLOOR_SEEN]) error("FLOOR_SEEN set in revision A0");
+      if (!status[STATUS_FLOOR_SEEN]) error("FLOOR_SEEN clear after subcarriers below the floor");
     end
     if (test_name != "ahb_first") check_frame_count();
     if (dm_hold_frame >= 0) begin
