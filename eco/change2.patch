diff -ruN a/rtl/ahb_regs.sv b/rtl/ahb_regs.sv
--- a/rtl/ahb_regs.sv
+++ b/rtl/ahb_regs.sv
@@ -24,7 +24,7 @@
   output logic [15:0] cfg_floor,
   output logic [4:0]  cfg_csi_shift,
   output logic        cfg_write,    // pulse: a configuration register was written
-  input  logic [17:0] status,
+  input  logic [18:0] status,
   output logic        status_clear  // pulse: STATUS was written
 );
 
@@ -96,14 +96,14 @@
   logic [15:0] read_floor;
   logic [4:0]  read_csi;
   logic [1:0]  read_irq_en;
-  logic [17:0] read_status;
+  logic [18:0] read_status;
   logic [31:0] read_value;
 
   assign read_ctrl   = write_hit[REG_CTRL] ? ahb_hwdata[1:0] : {cfg_one_iter, cfg_tx2_neg};
   assign read_floor  = write_hit[REG_FLOOR] ? ahb_hwdata[15:0] : cfg_floor;
   assign read_csi    = write_hit[REG_CSI] ? ahb_hwdata[4:0] : cfg_csi_shift;
   assign read_irq_en = write_hit[REG_IRQ_EN] ? ahb_hwdata[1:0] : irq_en;
-  assign read_status = write_hit[REG_STATUS] ? {2'b00, status[15:0]} : status;
+  assign read_status = write_hit[REG_STATUS] ? {3'b000, status[15:0]} : status;
 
   always_comb begin
     read_value = '0;
@@ -116,13 +116,12 @@
     if (hit[REG_CSI])
       read_value[4:0] = read_csi;
     if (hit[REG_STATUS])
-      read_value[17:0] = read_status;
+      read_value[18:0] = read_status;
     if (hit[REG_IRQ_EN])
       read_value[1:0] = read_irq_en;
   end
 
-  // Bit 18 (FLOOR_SEEN) is its own kept flop, loaded with zero on every read, so that a metal change can
-  // drive its data input.
+  // Bit 18 (FLOOR_SEEN) keeps the flop of its own that A0 left for this change.
   logic        load_read;
   logic [31:19] read_high;
   logic [17:0]  read_low;
diff -ruN a/rtl/cdc_bridge.sv b/rtl/cdc_bridge.sv
--- a/rtl/cdc_bridge.sv
+++ b/rtl/cdc_bridge.sv
@@ -12,7 +12,7 @@
   input  logic [4:0]  h_cfg_csi_shift,
   input  logic        h_cfg_write,
   input  logic        h_status_clear,
-  output logic [17:0] h_status,
+  output logic [18:0] h_status,
 
   // CLK SIDE
   output logic        c_cfg_tx2_neg,
@@ -20,6 +20,7 @@
   output logic [15:0] c_cfg_floor,
   output logic [4:0]  c_cfg_csi_shift,
   input  logic [17:0] c_status,
+  input  logic        c_floor_seen,
   output logic        c_status_clear
 );
 
@@ -175,7 +176,19 @@
     end
   end
 
-  assign h_status = {status_raw[17:16] & {2{!clear_wait}}, status_raw[15:0]};
+  // FLOOR_SEEN crosses alone through its own synchronizer and reads under the same mask as HOLD and
+  // SOF_LOST. The core clears it in the cycle in which it takes the clear, before it captures the first
+  // snapshot with the new count, so a cleared bit never reads set again.
+  logic floor_seen_sync;
+
+  sync_2ff u_floor_seen_sync (
+    .clk   (ahb_hclk),
+    .rst_n (ahb_hresetn),
+    .d     (c_floor_seen),
+    .q     (floor_seen_sync)
+  );
+
+  assign h_status = {floor_seen_sync & !clear_wait, status_raw[17:16] & {2{!clear_wait}}, status_raw[15:0]};
 
   // CLK SIDE
 
diff -ruN a/rtl/equalizer.sv b/rtl/equalizer.sv
--- a/rtl/equalizer.sv
+++ b/rtl/equalizer.sv
@@ -29,7 +29,11 @@
   output logic [31:0] dm_data,
   output logic        dm_last,
 
-  output logic        frame_done     // pulse: subcarrier 3,779 taken by the demapper
+  output logic        frame_done,    // pulse: subcarrier 3,779 taken by the demapper
+
+  // STATUS
+  input  logic        status_clear,
+  output logic        floor_seen
 );
 
   localparam logic [11:0] LAST_SUBCARRIER = 12'd3779;
@@ -424,11 +428,9 @@
   end
 
   // STAGE 4: FLOOR, NORMALIZATION, CSI
-  // floor_hit and floor_hit_take are kept by name: a later metal-only revision taps them.
+  // floor_hit and floor_hit_take are kept by name: the A1 sticky bit taps them.
   (* keep *) logic floor_hit;
-  /* verilator lint_off UNUSEDSIGNAL */
   (* keep *) logic floor_hit_take;
-  /* verilator lint_on UNUSEDSIGNAL */
   logic [31:0] csi_shifted;
   logic [4:0]  s4_exponent;
   logic [7:0]  s4_mantissa;
@@ -446,6 +448,18 @@
       floor_hit <= s3_power[31:8] < {8'd0, floor_level};
   end
 
+  // FLOOR STATUS
+  // floor_hit holds while the pipeline idles, so the bit is set only when its stage advances. An event
+  // in the cycle of a clear wins.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n)
+      floor_seen <= 1'b0;
+    else if (floor_hit && floor_hit_take)
+      floor_seen <= 1'b1;
+    else if (status_clear)
+      floor_seen <= 1'b0;
+  end
+
   always_ff @(posedge pipe_clk) begin
     {s4_exponent, s4_mantissa} <= normalize(s3_power);
     s4_csi <= csi_shifted[31:8] != 24'd0 ? 8'hff : csi_shifted[7:0];
diff -ruN a/rtl/harwich_sfn.sv b/rtl/harwich_sfn.sv
--- a/rtl/harwich_sfn.sv
+++ b/rtl/harwich_sfn.sv
@@ -62,13 +62,14 @@
   logic [4:0]  h_cfg_csi_shift;
   logic        h_cfg_write;
   logic        h_status_clear;
-  logic [17:0] h_status;
+  logic [18:0] h_status;
   logic        cfg_tx2_neg;
   logic        cfg_one_iter;
   logic [15:0] cfg_floor;
   logic [4:0]  cfg_csi_shift;
   logic [17:0] status;
   logic        status_clear_pulse;
+  logic        floor_seen;
 
   // INGEST
   logic        locked;
@@ -224,6 +225,7 @@
     .c_cfg_floor     (cfg_floor),
     .c_cfg_csi_shift (cfg_csi_shift),
     .c_status        (status),
+    .c_floor_seen    (floor_seen),
     .c_status_clear  (status_clear_pulse)
   );
 
@@ -454,7 +456,9 @@
     .dm_ready      (dm_ready),
     .dm_data       (dm_data),
     .dm_last       (dm_last),
-    .frame_done    (eq_frame_done)
+    .frame_done    (eq_frame_done),
+    .status_clear  (status_clear_pulse),
+    .floor_seen    (floor_seen)
   );
 
   // SCHEDULE
