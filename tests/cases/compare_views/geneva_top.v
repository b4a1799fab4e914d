module geneva_top (clk_core, adc_valid, dac_valid);
  input clk_core;
  input adc_valid;
  output dac_valid;
  wire high;
  wire [3:0] advance;
  wire [3:0] out;
  wire [3:0] sum;

  sg13g2_tiehi tie_high (.L_HI(high));
  sg13g2_dfrbpq_1 \u_feeder.tile_advance[0]$_DFF_PP0_  (.Q(advance[0]), .CLK(clk_core), .D(adc_valid), .RESET_B(high));
  sg13g2_dfrbpq_1 \u_feeder.tile_advance[1]$_DFF_PP0_  (.Q(advance[1]), .CLK(clk_core), .D(adc_valid), .RESET_B(high));
  sg13g2_dfrbpq_1 \u_feeder.tile_advance[2]$_DFF_PP0_  (.Q(advance[2]), .CLK(clk_core), .D(adc_valid), .RESET_B(high));
  sg13g2_dfrbpq_1 \u_feeder.tile_advance[3]$_DFF_PP0_  (.Q(advance[3]), .CLK(clk_core), .D(adc_valid), .RESET_B(high));
  geneva_tile u_tile0 (.clk_core(clk_core), .advance(advance[0]), .out_i(out[0]));
  geneva_tile u_tile1 (.clk_core(clk_core), .advance(advance[1]), .out_i(out[1]));
  geneva_tile u_tile2 (.clk_core(clk_core), .advance(advance[2]), .out_i(out[2]));
  geneva_tile u_tile3 (.clk_core(clk_core), .advance(advance[3]), .out_i(out[3]));
  sg13g2_dfrbpq_1 \u_combiner.west_sum_i[0]$_DFF_P_  (.Q(sum[0]), .CLK(clk_core), .D(out[0]), .RESET_B(high));
  sg13g2_dfrbpq_1 \u_combiner.west_sum_i[1]$_DFF_P_  (.Q(sum[1]), .CLK(clk_core), .D(out[1]), .RESET_B(high));
  sg13g2_dfrbpq_1 \u_combiner.east_sum_i[0]$_DFF_P_  (.Q(sum[2]), .CLK(clk_core), .D(out[2]), .RESET_B(high));
  sg13g2_dfrbpq_1 \u_combiner.east_sum_i[1]$_DFF_P_  (.Q(dac_valid), .CLK(clk_core), .D(out[3]), .RESET_B(high));
endmodule
