diff -ruN a/rtl/tsf.sv b/rtl/tsf.sv
--- a/rtl/tsf.sv
+++ b/rtl/tsf.sv
@@ -239,6 +239,7 @@
     logic                   force_eow;
     logic                   close_pulse;
     logic [3:0]             eow_accepted;
+    logic [3:0]             eow_taken;
     logic [3:0]             eow_applied;
     logic [3:0]             link_forced;
     logic [3:0]             link_error;
@@ -301,6 +302,7 @@
             .force_eow    (force_eow),
             .close_pulse  (close_pulse),
             .eow_accepted (eow_accepted[k]),
+            .eow_taken    (eow_taken[k]),
             .eow_applied  (eow_applied[k]),
             .forced       (link_forced[k]),
             .link_error   (link_error[k]),
@@ -454,6 +456,7 @@
         .window_open      (window_open),
         .window_number    (window_number),
         .eow_accepted     (eow_accepted),
+        .eow_taken        (eow_taken),
         .eow_applied      (eow_applied),
         .link_forced      (link_forced),
         .link_error       (link_error),
diff -ruN a/rtl/tsf_link_in.sv b/rtl/tsf_link_in.sv
--- a/rtl/tsf_link_in.sv
+++ b/rtl/tsf_link_in.sv
@@ -21,6 +21,7 @@
     input  logic        force_eow,
     input  logic        close_pulse,
     output logic        eow_accepted,
+    output logic        eow_taken,
     output logic        eow_applied,
     output logic        forced,
     output logic        link_error,
@@ -223,6 +224,32 @@
     end
 
     // ----------------------------------------------------------------------
+    // Timeout start
+    // ----------------------------------------------------------------------
+
+    // An EOW word accepted at the port starts the window's timeout unless it
+    // is late. Its number is compared in the next cycle, from the skid
+    // register, where it is then the newest word. The window open then is
+    // the one open at its acceptance, because no link is ready in the cycle
+    // of a close. The skid register holds the word in that cycle, so the
+    // link's gate is open and the flag falls again.
+    logic       eow_arrived;
+    logic [7:0] arrived_number;
+    logic [7:0] arrived_distance;
+
+    always_ff @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            eow_arrived <= 1'b0;
+        end else begin
+            eow_arrived <= accept_eow;
+        end
+    end
+
+    assign arrived_number   = (held_count == 2'd2) ? word_next.time_ticks[7:0] : word_head.time_ticks[7:0];
+    assign arrived_distance = arrived_number - open_number;
+    assign eow_taken        = eow_arrived && !arrived_distance[7];
+
+    // ----------------------------------------------------------------------
     // Activity
     // ----------------------------------------------------------------------
 
diff -ruN a/rtl/tsf_window_seq.sv b/rtl/tsf_window_seq.sv
--- a/rtl/tsf_window_seq.sv
+++ b/rtl/tsf_window_seq.sv
@@ -23,6 +23,7 @@
 
     // Link ingress and crossbar
     input  logic [3:0]             eow_accepted,
+    input  logic [3:0]             eow_taken,
     input  logic [3:0]             eow_applied,
     input  logic [3:0]             link_forced,
     input  logic [3:0]             link_error,
@@ -213,7 +214,6 @@
     // a link or bank event, at close, or while the timer runs, so they are
     // clocked only then, and in reset.
     logic [3:0]  eow_seen;
-    logic        word_seen;
     logic [15:0] timer;
     logic        timing;
     logic        event_enable;
@@ -247,24 +247,39 @@
     // Timeout
     // ----------------------------------------------------------------------
 
+    logic word_seen;
+    logic start_pending;
+
     assign timing = word_seen && (eow_seen != 4'b1111) && (timeout != 16'd0);
 
+    // The counter starts from the acceptance of the window's first EOW word
+    // at a link port, however long the word then waits in its skid
+    // register. The link flags the word a cycle after its acceptance, and
+    // the stage here puts the expiry TIMEOUT + 3 cycles after it, as when
+    // the word passes the skid register at once. The start is taken on the
+    // free-running clock, so that the event gate need not open for it.
+    always_ff @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            start_pending <= 1'b0;
+            word_seen     <= 1'b0;
+        end else begin
+            start_pending <= (eow_taken != 4'b0000);
+            word_seen     <= !close_pulse && (word_seen || start_pending);
+        end
+    end
+
     always_ff @(posedge event_clk or negedge rst_n) begin
         if (!rst_n) begin
             eow_seen  <= '0;
-            word_seen <= 1'b0;
             timer     <= '0;
             force_eow <= 1'b0;
         end else begin
             // An EOW carried over from an earlier window counts as seen but
-            // does not start the counter, which waits for an EOW word of
-            // this window.
+            // does not start the counter.
             if (close_pulse) begin
-                eow_seen  <= '0;
-                word_seen <= 1'b0;
+                eow_seen <= '0;
             end else begin
-                eow_seen  <= eow_seen | eow_accepted | eow_applied | link_forced;
-                word_seen <= word_seen || (eow_accepted != 4'b0000);
+                eow_seen <= eow_seen | eow_accepted | eow_applied | link_forced;
             end
 
             timer     <= (timing && !close_pulse) ? timer + 16'd1 : 16'd0;
