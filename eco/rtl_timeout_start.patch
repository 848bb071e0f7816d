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
@@ -74,6 +75,15 @@
     assign accept     = link_valid && link_ready;
     assign accept_eow = accept && link_data[31];
 
+    // An EOW word that is not late starts the window's timeout from its
+    // acceptance here. The window open now is still open when the word
+    // reaches the skid head, because no window closes before each link's
+    // EOW word or forced boundary has left its skid register.
+    logic [7:0] port_distance;
+
+    assign port_distance = link_data[7:0] - open_number;
+    assign eow_taken     = accept_eow && !port_distance[7];
+
     assign head_present = (held_count != 2'd0);
     assign head_wrong   = !word_head.eow
                        && ((word_head.wire_number[5:4] != 2'(LINK))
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
 
+    logic       word_seen;
+    logic [1:0] start_delay;
+
     assign timing = word_seen && (eow_seen != 4'b1111) && (timeout != 16'd0);
 
+    // The counter starts from the acceptance of the window's first EOW word
+    // at a link port, however long the word then waits in its skid
+    // register. The two delay stages put the expiry TIMEOUT + 3 cycles
+    // after that acceptance, as when the word passes the skid register at
+    // once. The start is taken on the free-running clock, so that the event
+    // gate need not open for it.
+    always_ff @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            start_delay <= '0;
+            word_seen   <= 1'b0;
+        end else begin
+            start_delay <= {start_delay[0], (eow_taken != 4'b0000)};
+            word_seen   <= !close_pulse && (word_seen || start_delay[1]);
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
