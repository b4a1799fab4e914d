# floorplan
# The four tiles stand in a row along the north edge, the four pairs in a
# 2 x 2 grid in the south-east, with the strip under the tiles between
# them. FLOW_ARRANGEMENT names the other candidates that the floorplan
# record compares: row-wide, wider tiles filling the north edge, with the
# ring node in the strip, and column, the released single SRAM column with
# the derivative's settings.
set candidate row
if {[info exists ::env(FLOW_ARRANGEMENT)] && $::env(FLOW_ARRANGEMENT) ne ""} {
  set candidate $::env(FLOW_ARRANGEMENT)
}
if {$candidate eq "column"} {
  source flow/top/geneva16.tcl
  set west_strip 76.8
  return
}
set arrangement row
set floorplan_script flow/top/floorplan_row.tcl
set sram_pin_halo 5.0
set pair_strip_rows 16
set tile_strip_min 42.0
set pair_gap 120.0
set east_column_min 120.0
set west_region_min 300.0
set ring_corner_min 100.0
set tile_order {0 2 1 3}
set pair_columns {{0 2} {1 3}}

# placement
# The BIST write registers and their trunk buffers stand in the east column
# at the BIST pins, the return path in the gap between the pair columns,
# each over the grid's lower half, and each repeater at the pins it drives.
set bist_repeater_place pins
set bist_trunk_fenced 1
set bist_trunk_kept 1
set bist_write_span [expr {$candidate eq "row" ? {0.0 0.5} : {0.0 1.0}}]
set bist_fence_span {0.0 0.5}

# clock tree
set sram_clock_tap capture_gate

# routing
# the strip's buses run over a millimetre on Metal3, and 253 nets broke the
# antenna rule once routed in detail, where the global routes had shown 6
set groute_hooks {flow/top/mouth_capacity.tcl}
set droute_antenna_rounds 3

# repair on the routed design
# The repairs left a sg13g2_buf_1 on 302 fF of the BIST port's clear net,
# over its limit of 300 fF at the slow corner, and its 1.5 ns edge made that
# clear path 0.137 ns late at the sign-off while the flow met with 0.375 ns
# to spare. The 8-target top takes the grade's limit of 0.8 ns on edges and
# the limit repair on the extracted wires.
set data_slew_limit 0.8
set eco_limit_repair 1
