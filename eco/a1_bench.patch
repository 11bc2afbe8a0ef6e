diff -ruN a/tb/harwich_sfn_tb.sv b/tb/harwich_sfn_tb.sv
--- a/tb/harwich_sfn_tb.sv
+++ b/tb/harwich_sfn_tb.sv
@@ -117,6 +117,8 @@
   int  fe_limit = 0;              // samples to send
   bit  fe_enable = 1'b0;
   bit  cfg_every_frame = 1'b1;
+  bit  ctrl_every_frame = 1'b0;   // CTRL alone each frame, for runs that otherwise write no configuration
+  bit  sign_on_air = 1'b1;        // the case's TX2_NEG is the sign that TX2 sends, as in every A0 case
   int  fft_stall_pct = 0;
   int  fft_gap_pct = 0;
   int  dm_stall_pct = 0;
@@ -199,6 +201,7 @@
   int     refusals = 0;
   int     refusals_before_beyond = 0;
   int     cfg_request [0:MAX_FRAMES];
+  logic [31:0] cfg_request_value [0:MAX_FRAMES];
   int     cfg_requests = 0;
 
   // FFT engine stand-in
@@ -256,6 +259,15 @@
     return fft_out_mem[frame * FFT_WORDS + index];
   endfunction
 
+  // Revision A1 inverts TX2's sign on frames that are odd counted from lock. For a case that gives the
+  // sign on air, TX2_NEG is written as that sign XOR the frame's parity since the last lock.
+  function automatic logic [31:0] register_config(input int frame);
+    logic [31:0] word;
+    word = cfg_mem[frame];
+    if (sign_on_air && lock_frame >= 0) word[0] = word[0] ^ 1'((frame - lock_frame) & 1);
+    return word;
+  endfunction
+
   function automatic int sample_offset(input int index);
     return int'((longint'(index) * 1000) / 63);
   endfunction
@@ -517,10 +529,11 @@
           relock = 1'b0;
         end
       end
-      if (!fe_synthetic && cfg_every_frame && fe_index % FRAME_SAMPLES == CFG_SAMPLE &&
-          fe_index / FRAME_SAMPLES + 1 < frames)
+      if (!fe_synthetic && (cfg_every_frame || (ctrl_every_frame && !relock)) &&
+          fe_index % FRAME_SAMPLES == CFG_SAMPLE && fe_index / FRAME_SAMPLES + 1 < frames)
       begin
         cfg_request[cfg_requests] = fe_index / FRAME_SAMPLES + 1;
+        cfg_request_value[cfg_requests] = register_config(fe_index / FRAME_SAMPLES + 1);
         cfg_requests++;
       end
       fe_wait = sample_offset(fe_index + 1) - sample_offset(fe_index) - 2;
@@ -665,7 +678,8 @@
     forever begin
       @(posedge clk);
       if (written < cfg_requests) begin
-        write_config(cfg_mem[cfg_request[written]]);
+        if (cfg_every_frame) write_config(cfg_request_value[written]);
+        else ahb_write(ADDR_CTRL, {30'h0, cfg_request_value[written][1:0]});
         written++;
       end
     end
@@ -987,6 +1001,10 @@
     // core reset alone, within 10,000 cycles of frame 1's start, or inside frame 0 for a short case
     if (last_output >= 2) wait_cycle(sof_cycle[0] + FRAME_CYCLES - 10000 + random_below(20000));
     else wait_cycle(sof_cycle[0] + 20000 + random_below(50000));
+    // The frame after the next lock is even again, so CTRL goes back to the programmed value. With the
+    // write for frame 1 this adds two bundles, and the request toggle keeps its state at the reset.
+    ahb_write(ADDR_CTRL, {30'h0, programmed[1:0]});
+    repeat (30) @(posedge ahb_hclk);
     #(random_below(1000) * period_ns / 1000.0);
     previous_locks = locks;
     reset_cycle = cycle;
@@ -1124,6 +1142,47 @@
     wait_frames(2, last_output);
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
+  task automatic run_alternate();
+    logic [31:0] status;
+    logic [31:0] mask;
+    mask = 32'h1 << STATUS_FLOOR_SEEN;
+    if (config_changes(32'h1)) error("case alternate changes TX2_NEG between frames");
+    if (last_output != 3 || cfg_mem[0][31:16] != 0 || cfg_mem[1][31:16] == 0 || cfg_mem[2][31:16] != 0 ||
+        cfg_mem[3][31:16] == 0)
+      error("case alternate does not set FLOOR in frames 1 and 3 alone");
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
@@ -1223,6 +1282,7 @@
         if (case_name == "") case_name = "oneiter";
         if (frames == 0) frames = 4;
         cfg_every_frame = 1'b0;
+        ctrl_every_frame = 1'b1;
       end
       "ahb_first": begin
         case_name = "";
@@ -1232,6 +1292,12 @@
         if (case_name == "") case_name = "workload";
         if (frames == 0) frames = 5;
         cfg_every_frame = 1'b0;
+        ctrl_every_frame = 1'b1;
+      end
+      "alternate": begin
+        if (case_name == "") case_name = "alternate";
+        if (frames == 0) frames = 5;
+        sign_on_air = 1'b0;
       end
       "fft_hold": begin
         if (case_name == "") case_name = "workload";
@@ -1282,6 +1348,7 @@
       "rst_core": run_rst_core();
       "resets": run_resets();
       "fft_hold": run_fft_hold();
+      "alternate": run_alternate();
       default: run_plain();
     endcase
 
@@ -1296,7 +1363,7 @@
     if (test_name == "floor") begin
       logic [31:0] status;
       ahb_read(ADDR_STATUS, status);
-      if (status[STATUS_FLOOR_SEEN]) error("FLOOR_SEEN set in revision A0");
+      if (!status[STATUS_FLOOR_SEEN]) error("FLOOR_SEEN clear after subcarriers below the floor");
     end
     if (test_name != "ahb_first") check_frame_count();
     if (dm_hold_frame >= 0) begin
