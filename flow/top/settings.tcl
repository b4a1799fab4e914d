# design
set config geneva
if {[info exists ::env(FLOW_CONFIG)] && $::env(FLOW_CONFIG) ne ""} {
  set config $::env(FLOW_CONFIG)
}
set design ${config}_top
if {[info exists ::env(FLOW_TOP_MODULE)] && $::env(FLOW_TOP_MODULE) ne ""} {
  set design $::env(FLOW_TOP_MODULE)
}
set sdc constraints/geneva_top.func.sdc

# macros
set tile_master ${config}_tile
set sram_master RM_IHPSG13_1P_256x64_c2_bm_bist
set tile_results build/$tile_master
if {[info exists ::env(TILE_RESULTS)]} {
  set tile_results $::env(TILE_RESULTS)
}
set tile_views $tile_results/views
lappend block_lefs $platform/lef/$sram_master.lef $tile_views/$tile_master.lef
set block_liberty(slow) [list $platform/lib/${sram_master}_slow_1p08V_125C.lib $tile_views/${tile_master}_slow.lib]
set block_liberty(typical) [list $platform/lib/${sram_master}_typ_1p20V_25C.lib $tile_views/${tile_master}_typical.lib]
set block_liberty(fast) [list $platform/lib/${sram_master}_fast_1p32V_m55C.lib $tile_views/${tile_master}_fast.lib]

# the pair index and the bank of each SRAM, from its instance name
set sram_name_pattern {(\d)[^0-9]*g_bank\W*(\d)}

# floorplan
# the released arrangement: the 2 x 2 tile block, the logic column and the SRAM column
set arrangement column
set floorplan_script flow/top/floorplan.tcl
set utilization 0.62
set core_margin {7.56 7.56 9.6 9.6}
set channel_max 30.0
set sram_pin_halo 10.0
set sram_back_gap 2.4
set sram_side_halo 5.0
set west_strip 60.48
set east_strip 70.0
set logic_column_min 130.0
set pair_strip_rows 13
set pair_strip_fill 1
set horizontal_pin_layer Metal3
set vertical_pin_layer Metal4
set bist_pin_span 300.0
set bist_fence_span {0.025 0.5}
set bist_write_span {0.0 1.0}
set capture_inset 6.0

# power grid
set rail_width 0.44
set strap_layer Metal5
set strap_width 1.2
set strap_pitch 90.72
set sram_strap_width 2.0
set sram_strap_pitch 27.0
set sram_strap_offset 5.0

# scan
# chains 0 to 15 belong to the tiles and are joined in the RTL
set scan_enable_port scan_en
set scan_in_port scan_in
set scan_out_port scan_out
set scan_chains {clk_core {16 17 18 19} clk_ring {20}}
set scan_max_length 600
set synchronizer_first_stages {*_sync.stage\[0\]* *.release_first* *.assert_first*}

# placement
set strip_buffer_lane 10.08
set strip_registers {
  {{^u_feeder\.capture_i\W+(\d+)\W} adc_i west}
  {{^u_feeder\.capture_q\W+(\d+)\W} adc_q west}
  {{^u_feeder\.capture_valid_west\W} adc_valid west}
  {{^u_feeder\.capture_ramp_start_west\W} adc_ramp_start west}
  {{^u_capture_pipe\.west_stage\W+(\d+)\W} cap_in west}
  {{^u_capture_pipe\.east_stage\W+(\d+)\W} cap_out east}
  {{^u_combiner\.dac_i\W+(\d+)\W} dac_i east}
  {{^u_combiner\.dac_q\W+(\d+)\W} dac_q east}
  {{^u_combiner\.dac_valid\W} dac_valid east}
}
set tile_edge_registers {
  {{^u_feeder\.tile_advance\W+(\d+)\W} advance}
  {{^u_feeder\.tile_strobe\W+(\d+)\W} strobe}
  {{^tile_rst_q\W+(\d+)\W} rst_core_n}
}

# BIST write nets: a trunk buffer for each register and a repeater per pair, before global placement
set place_hooks {flow/top/bist_repeaters.tcl}
set bist_write_registers {^u_bist\.(address|write_data|bit_mask|memory_enable|write_enable|read_enable|select)\W}
set bist_trunk_cell sg13g2_buf_8
set bist_repeater_cell sg13g2_buf_4
set bist_repeater_place block
set bist_repeater_rows 2
set bist_trunk_fenced 0
set bist_trunk_kept 0

# the core reset synchronizer stands at the middle of the logic column
set reset_synchronizer {^u_core_reset_sync\.release_}

# the macros set the die, so the top's logic fills a small part of its free
# area. the planned 62% is therefore the density at which it packs where its
# pins pull it, rather than a spread over the whole free area.
set place_density 0.62
# the timing repairs had put the reset port straight onto the tile reset multiplexer
set keep_port_buffers 1
set dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_sdfrbp_2}

# clock tree
set cts_cluster_size 8
set cts_cluster_diameter 60
set cts_max_skew 0.15
# the ring clock's port drove all 28 leaves of its tree without a bound
set cts_max_fanout 8
set tile_clock_buffers {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2}
set sram_clock_tap leaves
set sram_clock_tap_levels 0
set sram_clock_buffer sg13g2_buf_8
set capture_gate_name {g_pair\[%s\].u_table_pair.u_capture_gate.u_cell}
set capture_gate_clock_pin CLK
set setup_margin 0.15
set hold_margin 0.1

# routing
set signal_layers Metal2-Metal5
# the slow corner reads 12% more wire capacitance than the nominal extraction
set limit_margin 15
# Metal3 and Metal5 carry every net of a pair strip through its two mouths,
# and Metal2 and Metal4 every bus past the pairs in the logic column and the
# east strip. The top's cells are sparse, so all four keep most of their
# tracks.
set layer_adjustment {Metal2 0.2 Metal3 0.05 Metal4 0.1 Metal5 0.05}
set groute_hooks {}
set droute_antenna_rounds 0
set droute_repair_rounds 0
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set antenna_diode sg13g2_antennanp

# repair on the routed design
set eco_setup_margin 0.1
set eco_hold_margin 0.1
set eco_wire_share 0.0
set eco_clock_slew {}
set eco_limit_repair 0
set routed_stage 9_eco

# metal-only ECO: the patch is routed below Metal5, which carries the grid
set eco_layers Metal2-Metal4

# hand-off views
set abstract_bloat 10
set abstract_exact_layers {Metal5 TopMetal1}

# the configuration's own settings
if {[file exists flow/top/$config.tcl]} {
  source flow/top/$config.tcl
}
