diff -ruN a/tb/harwich_sfn_tb.sv b/tb/harwich_sfn_tb.sv
--- a/tb/harwich_sfn_tb.sv
+++ b/tb/harwich_sfn_tb.sv
@@ -1285,6 +1285,46 @@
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
@@ -1382,6 +1422,10 @@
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
@@ -1469,6 +1513,7 @@
       "rst_core": run_rst_core();
       "resets": run_resets();
       "fft_hold": run_fft_hold();
+      "floor_seen": run_floor_seen();
       "clamp": run_clamp();
       "race": run_race();
       default: run_plain();
@@ -1485,7 +1530,7 @@
     if (test_name == "floor") begin
       logic [31:0] status;
       ahb_read(ADDR_STATUS, status);
-      if (status[STATUS_FLOOR_SEEN]) error("FLOOR_SEEN set in revision A0");
+      if (!status[STATUS_FLOOR_SEEN]) error("FLOOR_SEEN clear after subcarriers below the floor");
     end
     if (test_name != "ahb_first") check_frame_count();
     if (dm_hold_frame >= 0) begin
