--- a/rtl/geneva_combiner.sv
+++ b/rtl/geneva_combiner.sv
@@ -11,7 +11,8 @@
 
   output logic [SAMPLE_WIDTH-1:0]   dac_i,
   output logic [SAMPLE_WIDTH-1:0]   dac_q,
-  output logic                      dac_valid
+  output logic                      dac_valid,
+  output logic                      clip
 );
 
   localparam int SUM_WIDTH = TILE_OUT_WIDTH + 2;
@@ -115,6 +116,22 @@
     return result;
   endfunction
 
+  // a result that round_saturate limits, the code -2^13 included
+  function automatic logic out_of_range(input logic signed [SUM_WIDTH-1:0] value);
+    logic                          negative;
+    logic [SHIFT-1:0]              fraction;
+    logic signed [WHOLE_WIDTH-1:0] whole;
+    logic                          round_up;
+    negative = value[SUM_WIDTH-1];
+    fraction = value[SHIFT-1:0];
+    whole = value[SUM_WIDTH-1:SHIFT];
+    round_up = (fraction > HALF) | ((fraction == HALF) & ~negative);
+    return (whole > DAC_MAX) | ((whole == DAC_MAX) & round_up) | (whole < DAC_MIN - 1) | ((whole == DAC_MIN - 1) & ~round_up);
+  endfunction
+
+  // counted on the edge on which the saturated result enters the DAC register
+  assign clip = advance & filled & (out_of_range(sum_i) | out_of_range(sum_q));
+
   logic dac_clk;
 
   // the gate stays open until the fill is complete, so the register takes
--- a/rtl/geneva_core_port.sv
+++ b/rtl/geneva_core_port.sv
@@ -14,9 +14,9 @@
   output logic                  ring_in_reset,
 
   input  logic                  status_take,
-  input  logic [23:0]           status_snapshot,
+  input  logic [24:0]           status_snapshot,
   output logic                  status_toggle,
-  output logic [23:0]           status_held
+  output logic [24:0]           status_held
 );
 
   localparam int REARM_CYCLES = 4;
--- a/rtl/geneva_ring_node.sv
+++ b/rtl/geneva_ring_node.sv
@@ -16,7 +16,7 @@
   output logic [RING_WIDTH-4:0] held_command,
 
   input  logic                  status_toggle,
-  input  logic [23:0]           status_held
+  input  logic [24:0]           status_held
 );
 
   localparam int REARM_CYCLES = 4;
@@ -111,17 +111,17 @@
 
   // ring-domain status
   logic [20:0] status_level;
-  logic [2:0]  sticky;
+  logic [3:0]  sticky;
   logic [20:0] status_level_next;
-  logic [2:0]  sticky_next;
+  logic [3:0]  sticky_next;
   logic [39:0] status_word_next;
 
   assign status_level_next = status_arrives ? {status_held[23], status_held[19:0]} : status_level;
 
   // an event arriving with a clear survives it
-  assign sticky_next = (sticky & ~{3{status_clear}}) | (status_held[22:20] & {3{status_arrives}});
+  assign sticky_next = (sticky & ~{4{status_clear}}) | ({status_held[24], status_held[22:20]} & {4{status_arrives}});
 
-  assign status_word_next = {15'd0, status_level_next[20], core_in_reset, sticky_next, status_level_next[19:0]};
+  assign status_word_next = {14'd0, sticky_next[3], status_level_next[20], core_in_reset, sticky_next[2:0], status_level_next[19:0]};
 
   logic status_clk;
 
--- a/rtl/geneva_sequencer.sv
+++ b/rtl/geneva_sequencer.sv
@@ -30,7 +30,8 @@
   output logic [SCATTERERS-1:0]  mute,
 
   output logic                   status_take,
-  output logic [23:0]            status_snapshot
+  input  logic                   clip,
+  output logic [24:0]            status_snapshot
 );
 
   localparam int LOAD_STEPS = SCATTERERS_PER_TILE + 4;
@@ -320,6 +321,7 @@
   logic overrun_seen;
   logic write_refused_seen;
   logic play_refused_seen;
+  logic clip_seen;
   logic write_refused;
   logic play_refused;
 
@@ -331,10 +333,12 @@
       overrun_seen <= 1'b0;
       write_refused_seen <= 1'b0;
       play_refused_seen <= 1'b0;
+      clip_seen <= 1'b0;
     end else begin
       overrun_seen <= (overrun_seen & ~status_take) | overrun;
       write_refused_seen <= (write_refused_seen & ~status_take) | write_refused;
       play_refused_seen <= (play_refused_seen & ~status_take) | play_refused;
+      clip_seen <= (clip_seen & ~status_take) | clip;
     end
   end
 
@@ -362,6 +366,7 @@
   assign status_take = status_warm & ~ring_in_reset & (status_count == 5'(STATUS_PERIOD - 1));
 
   assign status_snapshot = {
+    clip_seen,
     bist_enabled,
     play_refused_seen,
     write_refused_seen,
--- a/rtl/geneva_top.sv
+++ b/rtl/geneva_top.sv
@@ -148,12 +148,13 @@
   logic                  request_toggle;
   logic [RING_WIDTH-4:0] held_command;
   logic                  status_toggle;
-  logic [23:0]           status_held;
+  logic [24:0]           status_held;
   logic                  command_valid;
   logic [RING_WIDTH-4:0] command_word;
   logic                  ring_in_reset;
   logic                  status_take;
-  logic [23:0]           status_snapshot;
+  logic [24:0]           status_snapshot;
+  logic                  dac_clip;
 
   geneva_ring_node u_ring_node (
     .clk            (clk_ring),
@@ -224,6 +225,7 @@
     .write_data      (write_data),
     .write_high      (write_high),
     .mute            (mute),
+    .clip            (dac_clip),
     .status_take     (status_take),
     .status_snapshot (status_snapshot)
   );
@@ -350,7 +352,8 @@
     .tile_out_q (tile_out_q),
     .dac_i      (dac_i),
     .dac_q      (dac_q),
-    .dac_valid  (dac_valid)
+    .dac_valid  (dac_valid),
+    .clip       (dac_clip)
   );
 
   // capture monitor
