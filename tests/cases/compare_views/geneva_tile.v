module geneva_tile (clk_core, advance, out_i);
  input clk_core;
  input advance;
  output out_i;
  wire high;
  wire clock;
  wire captured;
  wire launched;

  sg13g2_tiehi tie_high (.L_HI(high));
  sg13g2_buf_4 clock_buffer (.X(clock), .A(clk_core));
  sg13g2_dfrbpq_1 \u_mixer.advance_s1$_DFF_P_  (.Q(captured), .CLK(clock), .D(advance), .RESET_B(high));
  sg13g2_dfrbpq_1 \u_mixer.out_i[0]$_DFF_P_  (.Q(launched), .CLK(clock), .D(captured), .RESET_B(high));
  sg13g2_buf_1 output_buffer (.X(out_i), .A(launched));
endmodule
