# floorplan
# The four tiles stand in a row along the north edge, the four pairs in a
# 2 x 2 grid in the south-east, with the strip under the tiles between
# them. FLOW_ARRANGEMENT=column builds the released single SRAM column
# with the derivative's settings instead, which the floorplan record
# compares.
set arrangement row
if {[info exists ::env(FLOW_ARRANGEMENT)] && $::env(FLOW_ARRANGEMENT) ne ""} {
  set arrangement $::env(FLOW_ARRANGEMENT)
}
if {$arrangement eq "column"} {
  source flow/top/geneva16.tcl
  return
}
set floorplan_script flow/top/floorplan_row.tcl
set sram_pin_halo 5.0
set pair_strip_rows 11
set tile_strip_min 60.0
set pair_gap 120.0
set east_column_min 150.0
set west_region_min 300.0

# placement
# The BIST write registers and their trunk buffers stand in the east column
# at the BIST pins, the return path in the gap between the pair columns,
# each over the grid's lower half, and each repeater at the pins it drives.
set bist_repeater_place pins
set bist_trunk_fenced 1
set bist_trunk_kept 1
set bist_write_span {0.0 0.5}
set bist_fence_span {0.0 0.5}

# clock tree
set sram_clock_tap capture_gate
