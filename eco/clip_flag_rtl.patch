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
+  output logic [24:0]           status_copy
 );
 
   localparam int REARM_CYCLES = 4;
@@ -130,8 +130,21 @@
     .gated_clk   (status_clk)
   );
 
+  logic [23:0] status_held;
+  logic        clip_held;
+
   always_ff @(posedge status_clk) begin
-    status_held <= status_snapshot;
+    status_held <= status_snapshot[23:0];
+  end
+
+  // The clip bit came after tape-out on a spare flop of the main clock, so
+  // it is held by its enable rather than behind the snapshot's gate.
+  always_ff @(posedge clk) begin
+    if (status_take) begin
+      clip_held <= status_snapshot[24];
+    end
   end
 
+  assign status_copy = {clip_held, status_held};
+
 endmodule
--- a/rtl/geneva_ring_node.sv
+++ b/rtl/geneva_ring_node.sv
@@ -16,7 +16,7 @@
   output logic [RING_WIDTH-4:0] held_command,
 
   input  logic                  status_toggle,
-  input  logic [23:0]           status_held
+  input  logic [24:0]           status_held
 );
 
   localparam int REARM_CYCLES = 4;
@@ -122,7 +122,22 @@
   // an event arriving with a clear survives it
   assign sticky_next = (sticky & ~{3{status_clear}}) | (status_held[22:20] & {3{status_arrives}});
 
-  assign status_word_next = {15'd0, status_level_next[20], core_in_reset, sticky_next, status_level_next[19:0]};
+  // The clip flag came after tape-out on a spare flop that the clock gate
+  // does not reach, so its next value holds it between events.
+  logic clip_sticky;
+  logic clip_sticky_next;
+
+  assign clip_sticky_next = (clip_sticky & ~status_clear) | (status_held[24] & status_arrives);
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      clip_sticky <= 1'b0;
+    end else begin
+      clip_sticky <= clip_sticky_next;
+    end
+  end
+
+  assign status_word_next = {14'd0, clip_sticky_next, status_level_next[20], core_in_reset, sticky_next, status_level_next[19:0]};
 
   logic status_clk;
 
--- a/rtl/geneva_sequencer.sv
+++ b/rtl/geneva_sequencer.sv
@@ -31,7 +31,8 @@
   output logic [SCATTERERS-1:0]  mute,
 
   output logic                   status_take,
-  output logic [23:0]            status_snapshot
+  input  logic                   clip,
+  output logic [24:0]            status_snapshot
 );
 
   localparam int LOAD_STEPS = SCATTERERS_PER_TILE + 4;
@@ -321,6 +322,7 @@
   logic overrun_seen;
   logic write_refused_seen;
   logic play_refused_seen;
+  logic clip_seen;
   logic write_refused;
   logic play_refused;
 
@@ -332,10 +334,12 @@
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
 
@@ -363,6 +367,7 @@
   assign status_take = status_warm & ~ring_in_reset & (status_count == 5'(STATUS_PERIOD - 1));
 
   assign status_snapshot = {
+    clip_seen,
     bist_enabled,
     play_refused_seen,
     write_refused_seen,
--- a/rtl/geneva_top.sv
+++ b/rtl/geneva_top.sv
@@ -164,12 +164,13 @@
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
@@ -201,7 +202,7 @@
     .status_take     (status_take),
     .status_snapshot (status_snapshot),
     .status_toggle   (status_toggle),
-    .status_held     (status_held)
+    .status_copy     (status_held)
   );
 
   // table sequencer
@@ -241,6 +242,7 @@
     .write_data      (write_data),
     .write_high      (write_high),
     .mute            (mute),
+    .clip            (dac_clip),
     .status_take     (status_take),
     .status_snapshot (status_snapshot)
   );
@@ -367,7 +369,8 @@
     .tile_out_q (tile_out_q),
     .dac_i      (dac_i),
     .dac_q      (dac_q),
-    .dac_valid  (dac_valid)
+    .dac_valid  (dac_valid),
+    .clip       (dac_clip)
   );
 
   // capture monitor
