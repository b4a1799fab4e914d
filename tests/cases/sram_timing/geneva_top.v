// one table SRAM behind registers on the clocked table reset, with the four tiles that flat timing links
module geneva_top(clk_core, rst_core_n, scan_en, scan_mode, adc_ramp_start, bist_wdata);
  input clk_core;
  input rst_core_n;
  input scan_en;
  input scan_mode;
  input adc_ramp_start;
  input bist_wdata;
  wire high;
  wire assert_clear_n;
  wire table_clocked;
  wire table_rst_n;
  wire table_rst_n_buffered;
  wire scan_off;
  wire address;
  wire write_valid;
  wire write_data;
  wire memory_enable;
  wire [5:0] held;

  // reset synchronizer with the clocked assertion
  sg13g2_tiehi _00_ (.L_HI(high));
  sg13g2_dfrbpq_1 \u_core_reset_sync.release_first$_DFF_PN0_  (.Q(\u_core_reset_sync.release_first ), .CLK(clk_core), .D(high), .RESET_B(rst_core_n));
  sg13g2_dfrbpq_1 \u_core_reset_sync.release_second$_DFF_PN0_  (.Q(\u_core_reset_sync.release_second ), .CLK(clk_core), .D(\u_core_reset_sync.release_first ), .RESET_B(rst_core_n));
  sg13g2_nand2b_1 _01_ (.Y(assert_clear_n), .A_N(scan_mode), .B(\u_core_reset_sync.release_second ));
  sg13g2_dfrbpq_1 \u_core_reset_sync.g_clocked.assert_first$_DFF_PN0_  (.Q(\u_core_reset_sync.g_clocked.assert_first ), .CLK(clk_core), .D(high), .RESET_B(assert_clear_n));
  sg13g2_dfrbpq_1 \u_core_reset_sync.g_clocked.assert_second$_DFF_PN0_  (.Q(\u_core_reset_sync.g_clocked.assert_second ), .CLK(clk_core), .D(\u_core_reset_sync.g_clocked.assert_first ), .RESET_B(assert_clear_n));
  sg13g2_nand2b_1 _02_ (.Y(table_clocked), .A_N(\u_core_reset_sync.release_second ), .B(\u_core_reset_sync.g_clocked.assert_second ));
  sg13g2_mux2_1 _03_ (.X(table_rst_n), .A0(table_clocked), .A1(rst_core_n), .S(scan_mode));
  sg13g2_buf_2 _04_ (.X(table_rst_n_buffered), .A(table_rst_n));

  // sequencer on the table reset
  sg13g2_dfrbpq_1 \u_sequencer.read_address[0]$_DFF_PP0_  (.Q(address), .CLK(clk_core), .D(adc_ramp_start), .RESET_B(table_rst_n_buffered));
  sg13g2_dfrbpq_1 \u_sequencer.write_valid$_DFF_PP0_  (.Q(write_valid), .CLK(clk_core), .D(adc_ramp_start), .RESET_B(table_rst_n_buffered));
  sg13g2_dfrbpq_1 \u_sequencer.write_data[0]$_DFF_P_  (.Q(write_data), .CLK(clk_core), .D(bist_wdata), .RESET_B(high));
  sg13g2_inv_1 _05_ (.Y(scan_off), .A(scan_mode));
  sg13g2_and2_1 _06_ (.X(memory_enable), .A(write_valid), .B(scan_off));

  // hold delay in front of the SRAM pins
  sg13g2_dlygate4sd3_1 hold_0 (.X(held[0]), .A(address));
  sg13g2_dlygate4sd3_1 hold_1 (.X(held[1]), .A(write_valid));
  sg13g2_dlygate4sd3_1 hold_2 (.X(held[2]), .A(memory_enable));
  sg13g2_dlygate4sd3_1 hold_3 (.X(held[3]), .A(write_data));
  sg13g2_dlygate4sd3_1 hold_4 (.X(held[4]), .A(held[0]));
  sg13g2_dlygate4sd3_1 hold_5 (.X(held[5]), .A(held[3]));

  // table sram
  RM_IHPSG13_1P_256x64_c2_bm_bist \g_pair[0].u_table_pair.g_bank[0].u_sram.u_macro  (
    .A_CLK(clk_core),
    .A_MEN(held[2]),
    .A_WEN(held[1]),
    .A_REN(1'b0),
    .A_ADDR({ 7'h00, held[4] }),
    .A_DIN({ 63'h0, held[5] }),
    .A_DLY(high),
    .A_DOUT(),
    .A_BM({ 63'h0, high }),
    .A_BIST_CLK(clk_core),
    .A_BIST_EN(1'b0),
    .A_BIST_MEN(1'b0),
    .A_BIST_WEN(1'b0),
    .A_BIST_REN(1'b0),
    .A_BIST_ADDR(8'h00),
    .A_BIST_DIN(64'h0),
    .A_BIST_BM(64'h0)
  );

  geneva_tile u_tile0 (.clk_core(clk_core), .advance(1'b0), .out_i());
  geneva_tile u_tile1 (.clk_core(clk_core), .advance(1'b0), .out_i());
  geneva_tile u_tile2 (.clk_core(clk_core), .advance(1'b0), .out_i());
  geneva_tile u_tile3 (.clk_core(clk_core), .advance(1'b0), .out_i());
endmodule
