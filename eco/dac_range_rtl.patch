--- a/rtl/geneva_combiner.sv
+++ b/rtl/geneva_combiner.sv
@@ -114,6 +114,16 @@
     return result;
   endfunction
 
+  // the DAC takes a symmetric range, so the one code below -DAC_MAX is
+  // driven as -DAC_MAX. the register keeps the full range and the port is
+  // lifted after it, where the east output budget leaves room.
+  function automatic logic [SAMPLE_WIDTH-1:0] symmetric(input logic [SAMPLE_WIDTH-1:0] value);
+    if (value == SAMPLE_WIDTH'(DAC_MIN)) begin
+      return SAMPLE_WIDTH'(-DAC_MAX);
+    end
+    return value;
+  endfunction
+
   logic dac_clk;
 
   // the gate stays open until the fill is complete, so the register takes
@@ -125,18 +135,24 @@
     .gated_clk   (dac_clk)
   );
 
+  logic [SAMPLE_WIDTH-1:0] dac_held_i;
+  logic [SAMPLE_WIDTH-1:0] dac_held_q;
+
   // zero until the first real result arrives
   always_ff @(posedge dac_clk or negedge rst_n) begin
     if (!rst_n) begin
-      dac_i <= '0;
-      dac_q <= '0;
+      dac_held_i <= '0;
+      dac_held_q <= '0;
     end else if (filled) begin
-      dac_i <= round_saturate(sum_i);
-      dac_q <= round_saturate(sum_q);
+      dac_held_i <= round_saturate(sum_i);
+      dac_held_q <= round_saturate(sum_q);
     end else begin
-      dac_i <= '0;
-      dac_q <= '0;
+      dac_held_i <= '0;
+      dac_held_q <= '0;
     end
   end
 
+  assign dac_i = symmetric(dac_held_i);
+  assign dac_q = symmetric(dac_held_q);
+
 endmodule
