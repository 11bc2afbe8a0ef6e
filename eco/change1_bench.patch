diff -ruN a/tb/harwich_sfn_tb.sv b/tb/harwich_sfn_tb.sv
--- a/tb/harwich_sfn_tb.sv
+++ b/tb/harwich_sfn_tb.sv
@@ -123,6 +123,8 @@
   int  fe_limit = 0;              // samples to send
   bit  fe_enable = 1'b0;
   bit  cfg_every_frame = 1'b1;
+  bit  ctrl_every_frame = 1'b0;   // CTRL alone each frame, for runs that otherwise write no configuration
+  bit  sign_on_air = 1'b1;        // the case's TX2_NEG is the sign that TX2 sends, as in every A0 case
   int  fft_stall_pct = 0;
   int  fft_gap_pct = 0;
   int  dm_stall_pct = 0;
@@ -213,6 +215,7 @@
   int     refusals = 0;
   int     refusals_before_beyond = 0;
   int     cfg_request [0:MAX_FRAMES];
+  logic [31:0] cfg_request_value [0:MAX_FRAMES];
   int     cfg_requests = 0;
 
   // FFT engine stand-in
@@ -278,6 +281,15 @@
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
@@ -582,10 +594,11 @@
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
       fe_wait = fe_burst ? 0 : sample_offset(fe_index + 1) - sample_offset(fe_index) - 2;
@@ -730,7 +743,8 @@
     forever begin
       @(posedge clk);
       if (written < cfg_requests) begin
-        write_config(cfg_mem[cfg_request[written]]);
+        if (cfg_every_frame) write_config(cfg_request_value[written]);
+        else ahb_write(ADDR_CTRL, {30'h0, cfg_request_value[written][1:0]});
         written++;
       end
     end
@@ -1070,6 +1084,10 @@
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
@@ -1390,6 +1408,7 @@
         if (case_name == "") case_name = "oneiter";
         if (frames == 0) frames = 4;
         cfg_every_frame = 1'b0;
+        ctrl_every_frame = 1'b1;
       end
       "ahb_first": begin
         case_name = "";
@@ -1399,6 +1418,11 @@
         if (case_name == "") case_name = "workload";
         if (frames == 0) frames = 5;
         cfg_every_frame = 1'b0;
+        ctrl_every_frame = 1'b1;
+      end
+      "alternate": begin
+        if (case_name == "") case_name = "alternate";
+        if (frames == 0) frames = 5;
       end
       "fft_hold": begin
         if (case_name == "") case_name = "workload";
@@ -1413,6 +1437,7 @@
         if (frames == 0) frames = 3;
         fe_burst = 1'b1;
         cfg_every_frame = 1'b0;
+        ctrl_every_frame = 1'b1;
       end
       "wrap": begin
         if (case_name == "") case_name = "wrap";
@@ -1438,6 +1463,8 @@
         $finish;
       end
     endcase
+    // The case alternate holds the register's TX2_NEG, which TX2 sends inverted on odd frames.
+    if (case_name == "alternate") sign_on_air = 1'b0;
     if (case_name != "") load_case();
     watchdog_cycles = longint'(frames + 2) * FRAME_CYCLES + 200000;
     $display("run %s, case %s, seed %0d, clk %.3f ns, hclk phase %.3f ns", test_name, case_name, seed, period_ns,
@@ -1480,6 +1507,7 @@
       if (!config_changes(32'h2)) error("case changes does not change the iteration count between frames");
       if (!config_changes(32'hFFFF_1F00)) error("case changes does not change the thresholds between frames");
     end
+    if (case_name == "alternate" && config_changes(32'h1)) error("case alternate changes TX2_NEG between frames");
     if (test_name == "oneiter" && (cfg_mem[0] & 32'h2) == 0) error("case oneiter does not set ONE_ITER");
     if (test_name == "floor" && csi_zero_words == 0) error("case floor has no subcarrier below the floor");
     if (test_name == "floor") begin
