// one table SRAM with a register of each kind in its cones, cleared by the clocked table reset on their data inputs
module geneva_top(clk_core, rst_core_n, clk_ring, rst_ring_n, adc_ramp_start, bist_en, bist_wdata, ring_in_valid,
    scan_en, scan_mode);
  input clk_core;
  input rst_core_n;
  input clk_ring;
  input rst_ring_n;
  input adc_ramp_start;
  input bist_en;
  input [1:0] bist_wdata;
  input ring_in_valid;
  input scan_en;
  input scan_mode;
  wire high;
  wire assert_clear_n;
  wire table_clocked;
  wire table_rst_n;
  wire table_rst_n_buffered;
  wire core_rst_n;
  wire table_in_reset;
  wire play_enable;
  wire play_clk;
  wire data_clk;
  wire data_clk_leaf;
  wire ring_flag;
  wire command_arrives;
  wire memory_enable;
  wire scan_off;
  wire enable_first_next;
  wire enable_second_next;
  wire ring_flag_next;
  wire request_next;
  wire command_next;
  wire boundary_next;
  wire playing_next;
  wire write_valid_next;

  // reset synchronizer with the clocked assertion
  sg13g2_tiehi _00_ (.L_HI(high));
  sg13g2_dfrbpq_1 \u_core_reset_sync.release_first$_DFF_PN0_  (.Q(\u_core_reset_sync.release_first ), .CLK(clk_core), .D(high), .RESET_B(rst_core_n));
  sg13g2_dfrbpq_1 \u_core_reset_sync.release_second$_DFF_PN0_  (.Q(\u_core_reset_sync.release_second ), .CLK(clk_core), .D(\u_core_reset_sync.release_first ), .RESET_B(rst_core_n));
  sg13g2_nand2b_1 _01_ (.Y(assert_clear_n), .A_N(scan_mode), .B(\u_core_reset_sync.release_second ));
  sg13g2_dfrbpq_1 \u_core_reset_sync.g_clocked.assert_first$_DFF_PN0_  (.Q(\u_core_reset_sync.g_clocked.assert_first ), .CLK(clk_core), .D(high), .RESET_B(assert_clear_n));
  sg13g2_dfrbpq_1 \u_core_reset_sync.g_clocked.assert_second$_DFF_PN0_  (.Q(\u_core_reset_sync.g_clocked.assert_second ), .CLK(clk_core), .D(\u_core_reset_sync.g_clocked.assert_first ), .RESET_B(assert_clear_n));
  sg13g2_nand2b_1 _14_ (.Y(table_clocked), .A_N(\u_core_reset_sync.release_second ), .B(\u_core_reset_sync.g_clocked.assert_second ));
  sg13g2_mux2_1 _04_ (.X(table_rst_n), .A0(table_clocked), .A1(rst_core_n), .S(scan_mode));
  sg13g2_buf_2 _05_ (.X(table_rst_n_buffered), .A(table_rst_n));
  sg13g2_mux2_1 _06_ (.X(core_rst_n), .A0(\u_core_reset_sync.release_second ), .A1(rst_core_n), .S(scan_mode));
  sg13g2_inv_1 _07_ (.Y(table_in_reset), .A(table_rst_n_buffered));

  // bist port
  sg13g2_and2_1 _15_ (.X(enable_first_next), .A(bist_en), .B(table_rst_n_buffered));
  sg13g2_and2_1 _16_ (.X(enable_second_next), .A(\u_bist.enable_first ), .B(table_rst_n_buffered));
  sg13g2_dfrbpq_1 \u_bist.enable_first$_DFF_PP0_  (.Q(\u_bist.enable_first ), .CLK(clk_core), .D(enable_first_next), .RESET_B(high));
  sg13g2_sdfrbpq_1 \u_bist.enable_second$_DFF_PP0_  (.Q(\u_bist.enable_second ), .CLK(clk_core), .D(enable_second_next), .RESET_B(high), .SCD(\g_pair[0].u_table_pair.read_valid ), .SCE(scan_en));
  sg13g2_slgcp_1 \u_bist.u_data_gate.u_cell  (.GCLK(data_clk), .CLK(clk_core), .GATE(\u_bist.enable_first ), .SCE(scan_en));
  sg13g2_buf_4 _08_ (.X(data_clk_leaf), .A(data_clk));
  sg13g2_dfrbpq_1 \u_bist.write_data[0]$_DFF_P_  (.Q(\u_bist.write_data[0] ), .CLK(data_clk_leaf), .D(bist_wdata[0]), .RESET_B(high));
  sg13g2_dfrbpq_1 \u_bist.write_data[1]$_DFF_P_  (.Q(\u_bist.write_data[1] ), .CLK(data_clk_leaf), .D(bist_wdata[1]), .RESET_B(high));

  // pair register on the core reset, behind the scan data input only
  sg13g2_dfrbpq_1 \g_pair[0].u_table_pair.read_valid$_DFF_PP0_  (.Q(\g_pair[0].u_table_pair.read_valid ), .CLK(clk_core), .D(\u_bist.enable_second ), .RESET_B(core_rst_n));

  // ring side, its reset flag and the command crossing
  sg13g2_dfrbpq_1 \u_ring_node.request_toggle$_DFF_PP0_  (.Q(\u_ring_node.request_toggle ), .CLK(clk_ring), .D(ring_in_valid), .RESET_B(rst_ring_n));
  sg13g2_dfrbpq_1 \u_core_port.u_ring_reset_release.release_first$_DFF_PN0_  (.Q(\u_core_port.u_ring_reset_release.release_first ), .CLK(clk_core), .D(high), .RESET_B(rst_ring_n));
  sg13g2_dfrbpq_1 \u_core_port.u_ring_reset_release.release_second$_DFF_PN0_  (.Q(\u_core_port.u_ring_reset_release.release_second ), .CLK(clk_core), .D(\u_core_port.u_ring_reset_release.release_first ), .RESET_B(rst_ring_n));
  sg13g2_inv_1 _09_ (.Y(ring_flag), .A(\u_core_port.u_ring_reset_release.release_second ));
  sg13g2_or2_1 _17_ (.X(ring_flag_next), .A(ring_flag), .B(table_in_reset));
  sg13g2_and2_1 _18_ (.X(request_next), .A(\u_ring_node.request_toggle ), .B(table_rst_n_buffered));
  sg13g2_dfrbpq_1 \u_core_port.u_ring_reset_delay.stage[0]$_DFF_PP1_  (.Q(\u_core_port.u_ring_reset_delay.stage[0] ), .CLK(clk_core), .D(ring_flag_next), .RESET_B(high));
  sg13g2_dfrbpq_1 \u_core_port.u_request_sync.stage[0]$_DFF_PP0_  (.Q(\u_core_port.u_request_sync.stage[0] ), .CLK(clk_core), .D(request_next), .RESET_B(high));
  sg13g2_nor2b_1 _10_ (.Y(command_arrives), .A(\u_core_port.u_ring_reset_delay.stage[0] ), .B_N(\u_core_port.u_request_sync.stage[0] ));
  sg13g2_and2_1 _19_ (.X(command_next), .A(command_arrives), .B(table_rst_n_buffered));
  sg13g2_dfrbpq_1 \u_core_port.command_valid$_DFF_PP0_  (.Q(\u_core_port.command_valid ), .CLK(clk_core), .D(command_next), .RESET_B(high));

  // sequencer
  sg13g2_and2_1 _20_ (.X(boundary_next), .A(adc_ramp_start), .B(table_rst_n_buffered));
  sg13g2_dfrbpq_1 \u_feeder.sequencer_boundary$_DFF_PP0_  (.Q(\u_feeder.sequencer_boundary ), .CLK(clk_core), .D(boundary_next), .RESET_B(high));
  sg13g2_or2_1 _11_ (.X(play_enable), .A(\u_feeder.sequencer_boundary ), .B(table_in_reset));
  sg13g2_slgcp_1 \u_sequencer.u_play_gate.u_cell  (.GCLK(play_clk), .CLK(clk_core), .GATE(play_enable), .SCE(scan_en));
  sg13g2_and2_1 _21_ (.X(playing_next), .A(\u_feeder.sequencer_boundary ), .B(table_rst_n_buffered));
  sg13g2_and2_1 _22_ (.X(write_valid_next), .A(\u_core_port.command_valid ), .B(table_rst_n_buffered));
  sg13g2_dfrbpq_1 \u_sequencer.playing$_DFFE_PP0P_  (.Q(\u_sequencer.playing ), .CLK(play_clk), .D(playing_next), .RESET_B(high));
  sg13g2_dfrbpq_1 \u_sequencer.write_valid$_DFF_PP0_  (.Q(\u_sequencer.write_valid ), .CLK(clk_core), .D(write_valid_next), .RESET_B(high));

  // table sram
  sg13g2_inv_1 _12_ (.Y(scan_off), .A(scan_mode));
  sg13g2_and2_1 _13_ (.X(memory_enable), .A(\u_sequencer.write_valid ), .B(scan_off));
  RM_IHPSG13_1P_256x64_c2_bm_bist \g_pair[0].u_table_pair.g_bank[0].u_sram.u_macro  (
    .A_CLK(clk_core),
    .A_MEN(memory_enable),
    .A_WEN(\u_sequencer.write_valid ),
    .A_REN(1'b0),
    .A_ADDR({ 7'h00, \u_sequencer.playing  }),
    .A_DIN(64'h0),
    .A_DLY(high),
    .A_DOUT(),
    .A_BM(64'h0),
    .A_BIST_CLK(clk_core),
    .A_BIST_EN(\u_bist.enable_second ),
    .A_BIST_MEN(1'b0),
    .A_BIST_WEN(1'b0),
    .A_BIST_REN(1'b0),
    .A_BIST_ADDR(8'h00),
    .A_BIST_DIN({ 62'h0, \u_bist.write_data[1] , \u_bist.write_data[0]  }),
    .A_BIST_BM(64'h0)
  );
endmodule
