--- a/rtl/tsf.sv
+++ b/rtl/tsf.sv
@@ -268,10 +268,11 @@
     logic [3:0]             distance_cluster_held;
 
     // Each link and its converter run behind a gate of their own, which
-    // opens in the cycle that a word is offered. The input region then wakes
+    // opens in the cycle that a word is accepted. The input region then wakes
     // one cycle ahead of the crossbar's first use of the word.
     for (genvar k = 0; k < 4; k++) begin : g_link
         logic        link_enable;
+        logic        link_accept;
         logic [31:0] isolated_data;
 
         // The receiver drives words while valid is low. Cells beside the
@@ -283,10 +284,14 @@
             .isolated_data (isolated_data)
         );
 
-        // The valid pin reaches the gate through a single kit cell, because
-        // it arrives 3.6 ns into the cycle and the gate's clock is early.
+        // A sender may hold valid against a low ready for a whole window,
+        // so the pin opens the gate only together with ready. The valid pin
+        // reaches the gate through the AND and a single kit cell, because it
+        // arrives 3.6 ns into the cycle and the gate's clock is early.
+        assign link_accept = link_valid[k] && link_ready[k];
+
         sg13g2_or2_1 u_link_enable (
-            .A (link_valid[k]),
+            .A (link_accept),
             .B (link_wake[k] || distance_next_valid[k] || distance_valid[k]),
             .X (link_enable)
         );
--- a/rtl/tsf_link_in.sv
+++ b/rtl/tsf_link_in.sv
@@ -258,8 +258,8 @@
 
     assign busy = head_present || marker_pending || eow_accepted || eow_applied || forced || link_error;
 
-    // Besides a valid word, which opens the link's gate directly, only a
-    // held word, the window events and a ready that trails the open window
+    // Besides an accepted word, which opens the link's gate directly, only
+    // a held word, the window events and a ready that trails the open window
     // change the registers above. The gate also runs in reset.
     assign wake = !rst_n
                || busy
