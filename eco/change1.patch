diff -ruN a/rtl/frame_ctrl.sv b/rtl/frame_ctrl.sv
--- a/rtl/frame_ctrl.sv
+++ b/rtl/frame_ctrl.sv
@@ -122,8 +122,9 @@
 
   // CONTEXT LOAD
   // The first frame after lock loads its own context when its first correlation is due. Every
-  // later frame is loaded when pass C for it starts.
-  assign tx2_sign_load = cfg_tx2_neg;
+  // later frame is loaded when pass C for it starts. TX2 inverts its sign on frames whose number,
+  // counted from lock, is odd.
+  assign tx2_sign_load = cfg_tx2_neg ^ load_frame_odd;
 
   assign load_frame_odd = load_frame[0];
 
