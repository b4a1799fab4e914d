--- a/rtl/geneva_combiner.sv
+++ b/rtl/geneva_combiner.sv
@@ -130,7 +130,21 @@
   endfunction
 
   // counted on the edge on which the saturated result enters the DAC register
-  assign clip = advance & filled & (out_of_range(sum_i) | out_of_range(sum_q));
+  logic clip_event;
+
+  assign clip_event = advance & filled & (out_of_range(sum_i) | out_of_range(sum_q));
+
+  // The event is registered here, beside the DAC register, since the sums
+  // leave no time for the wire to the sequencer. The sequencer counts it
+  // one edge late and adds it to the snapshot, which keeps the status
+  // exactly as if it were counted on the edge itself.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      clip <= 1'b0;
+    end else begin
+      clip <= clip_event;
+    end
+  end
 
   logic dac_clk;
 
--- a/rtl/geneva_sequencer.sv
+++ b/rtl/geneva_sequencer.sv
@@ -339,7 +339,7 @@
       overrun_seen <= (overrun_seen & ~status_take) | overrun;
       write_refused_seen <= (write_refused_seen & ~status_take) | write_refused;
       play_refused_seen <= (play_refused_seen & ~status_take) | play_refused;
-      clip_seen <= (clip_seen & ~status_take) | clip;
+      clip_seen <= (clip_seen | clip) & ~status_take;
     end
   end
 
@@ -367,7 +367,7 @@
   assign status_take = status_warm & ~ring_in_reset & (status_count == 5'(STATUS_PERIOD - 1));
 
   assign status_snapshot = {
-    clip_seen,
+    clip_seen | clip,
     bist_enabled,
     play_refused_seen,
     write_refused_seen,
