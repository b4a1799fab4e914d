# design
set config geneva
if {[info exists ::env(FLOW_CONFIG)] && $::env(FLOW_CONFIG) ne ""} {
  set config $::env(FLOW_CONFIG)
}
set design ${config}_tile
set sdc constraints/geneva_tile.func.sdc

# floorplan
set utilization 0.68

# The outline of release 1.0 is held, so that the top's floorplan and the
# signed-off die sizes do not move with a few sites of cell area. The
# floorplan log gives the utilization that it leaves.
set core_size {696.00 601.02}
set core_margin {3.78 3.78 4.8 4.8}
set channel 29.76
set pin_edge west
set pin_layer Metal3
set pin_pitch 2.52
set pin_group_gap 20.16

# power grid
set rail_width 0.44
set strap_layer Metal5
set strap_width 1.2
set strap_pitch 90.72
set top_strap_width 2.2
set top_strap_pitch 72.96

# scan
set scan_enable_port scan_en
set scan_in_port scan_in
set scan_out_port scan_out
set scan_chains {clk_core {0 1 2 3}}
set scan_max_length 600
set synchronizer_first_stages {}

# placement
set place_density 0.74
set dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_sdfrbp_2}

# clock tree
set cts_cluster_size 8
set cts_cluster_diameter 60
set cts_max_skew 0.15
set hold_margin 0.05

# The timing view carries the tile's shortest clock period, which the top
# checks against its own. Repair keeps the same margin as the top's, so that a
# path within a few picoseconds of the period cannot fail there.
set setup_margin 0.15

# routing
set signal_layers Metal2-Metal4
set layer_adjustment 0.3
set groute_hooks {}
set droute_antenna_rounds 0
set droute_repair_rounds 0
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set antenna_diode sg13g2_antennanp

# hand-off views
set abstract_bloat 10
set abstract_exact_layers {Metal3 Metal5 TopMetal1}

# the derivative's own sizes
if {$config ne "geneva"} {
  source flow/tile/$config.tcl
}
