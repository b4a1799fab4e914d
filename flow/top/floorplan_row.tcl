source flow/top/floorplan_parts.tcl

# tile row, strip and pair grid
set tile_row_width [expr {4 * $tile_width + 3 * $vertical_channel}]
set strip_height [expr {$pair_strip_rows * $row_height}]
set pair_height [expr {2 * $sram_height + 2 * $sram_pin_halo + $strip_height}]
set pair_width [expr {$sram_width + 2 * $sram_side_halo}]
set grid_height [expr {2 * $pair_height + 2 * $sram_back_gap}]
set grid_width [expr {2 * $pair_width + $pair_gap}]
set sram_keepout [expr {8 * $pair_width * ($sram_height + $sram_pin_halo + $sram_back_gap)}]

# die at 2:1, grown by rows until the tile row, the west region and the
# east column fit and the top's cells fit the free area at the target. a
# corner east of the tiles, a channel away, is the east column's top end.
lassign $core_margin bottom top left right
set rows [expr {int(ceil(($tile_height + $tile_strip_min + $grid_height) / $row_height - 1e-6))}]
while 1 {
  set core_height [expr {$rows * $row_height}]
  set die_height [expr {$bottom + $core_height + $top}]
  set core_width [expr {floor((2.0 * $die_height - $left - $right) / $site_width) * $site_width}]
  set corner [expr {$core_width - $tile_row_width - $vertical_channel}]
  set east_column [expr {max($east_column_min, $corner)}]
  set west_region [expr {$core_width - $east_column - $grid_width}]
  set free_area [expr {$core_width * $core_height - 4 * $tile_width * $tile_height - $sram_keepout}]
  if {$tile_row_width <= $core_width && $west_region >= $west_region_min && $cell_area <= $utilization * $free_area} break
  incr rows
}
set ring_corner [expr {$corner >= $ring_corner_min}]
set die_width [expr {$left + $core_width + $right}]
set tile_strip [expr {$core_height - $tile_height - $grid_height}]

initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $left $bottom [expr {$left + $core_width}] [expr {$bottom + $core_height}]]
make_kit_tracks
set core_right [expr {$left + $core_width}]
set core_top [expr {$bottom + $core_height}]

# tiles in a row along the north edge, R0 and MY in turn, so that the clock
# pins of each two neighbours meet at their channel. the order puts the
# tiles that the combiner's stage 10 adds, and the feeder's west copies,
# side by side.
set tile_y [on_grid [expr {$core_top - $tile_height}] 0.005]
set tile_step [expr {$tile_width + $vertical_channel}]
foreach index $tile_order orient {R0 MY R0 MY} position {0 1 2 3} {
  place_macro -macro_name u_tile$index -location [list [on_grid [expr {$left + $position * $tile_step}] 0.005] $tile_y] \
    -orientation $orient -exact
}

align_tile_straps

# pair grid in the south-east, each column holding the pairs of the tiles
# above it, north pair first, the lower pair of each column flush with the
# core's south edge. bank A (R0) stands above its strip and bank B (MX)
# below. a column moves west by whole sites until no TopMetal1 strap lies
# over an SRAM edge, since the SRAMs' Metal5 straps end there.
set east_column_x [expr {$core_right - $east_column}]
set pair_places [dict create]
foreach pairs $pair_columns column {0 1} {
  foreach pair $pairs level {1 0} {
    dict set pair_places $pair [list $column $level]
  }
}
set column_xs {}
foreach offset [list [expr {$pair_width + $pair_gap}] 0.0] {
  set x [on_grid [expr {$east_column_x - $pair_width - $offset + $sram_side_halo}] $site_width]
  while {[under_strap $x] || [under_strap [expr {$x + $sram_width}]]} {
    set x [expr {$x - $site_width}]
  }
  lappend column_xs $x
}
if {![holds_both_nets [expr {[lindex $column_xs 1] + $sram_width + $sram_side_halo}] $core_right]} {
  error "floorplan: the east column holds no TopMetal1 strap of one net"
}
set taken {}
foreach sram $srams {
  if {![regexp $sram_name_pattern [$sram getName] -> pair bank] || $pair > 3 || $bank > 1 || "$pair,$bank" in $taken} {
    error "floorplan: [$sram getName] names no free pair and bank"
  }
  lappend taken "$pair,$bank"
  lassign [dict get $pair_places $pair] column level
  set x [lindex $column_xs $column]
  set pair_bottom [expr {$bottom + $level * ($pair_height + $sram_back_gap)}]
  if {$bank == 0} {
    set y [on_grid [expr {$pair_bottom + $pair_height - $sram_height}] 0.005]
    place_macro -macro_name [$sram getName] -location [list $x $y] -orientation R0 -exact
  } else {
    set y [on_grid $pair_bottom 0.005]
    place_macro -macro_name [$sram getName] -location [list $x $y] -orientation MX -exact
  }
}
set west_region [expr {[lindex $column_xs 0] - $sram_side_halo - $left}]
set pair_gap [expr {[lindex $column_xs 1] - [lindex $column_xs 0] - $sram_width - 2 * $sram_side_halo}]
set east_column [expr {$core_right - [lindex $column_xs 1] - $sram_width - $sram_side_halo}]
set gap_left [expr {[lindex $column_xs 0] + $sram_width + $sram_side_halo}]
set gap_right [expr {[lindex $column_xs 1] - $sram_side_halo}]

foreach inst [concat $tiles $srams] {
  $inst setPlacementStatus FIRM
}
cut_rows

# halos and channels
# SRAM halos are hard. the channels between the tiles are soft, so that the
# clock tree and repair may still put buffers where the clock pins meet.
sram_halos
set channels {}
foreach position {0 1 2} {
  set x [expr {$left + $position * $tile_step + $tile_width}]
  create_blockage -soft -region [list $x $tile_y [expr {$x + $vertical_channel}] $core_top]
  lappend channels $x
}

# west and east: the capture bus crosses the pair grid on Metal5 over the
# SRAM bodies, bit for bit, and the sample and the DAC word enter and leave
# at the strip under the tiles
set strip_low [expr {$bottom + $grid_height}]
set strip_high $tile_y
place_over_srams [port_bits cap_in*] west $bottom $strip_low
place_edge [concat [port_bits adc_i*] [port_bits adc_q*] adc_valid adc_ramp_start] west $strip_low $strip_high
place_over_srams [port_bits cap_out*] east $bottom $strip_low
place_edge [concat [port_bits dac_i*] [port_bits dac_q*] dac_valid] east $strip_low $strip_high

# north: the ring over the ring node in the corner east of the tiles, or
# where the tiles fill the edge, down the two eastern channels to the ring
# node in the strip
set ring_inputs [concat ring_in_valid [port_bits ring_in_data*]]
set ring_outputs [concat ring_out_valid [port_bits ring_out_data*]]
if {$ring_corner} {
  set corner_x [expr {$core_right - $corner}]
  set ring_span [expr {($corner - 20.0) / 2.0}]
  place_edge $ring_inputs north $corner_x [expr {$corner_x + $ring_span}]
  place_edge {clk_ring rst_ring_n} north [expr {$corner_x + $ring_span}] [expr {$corner_x + $ring_span + 20.0}]
  place_edge $ring_outputs north [expr {$core_right - $ring_span}] $core_right
} else {
  lassign [lrange $channels 1 2] inputs_x outputs_x
  place_edge [concat $ring_inputs clk_ring] north $inputs_x [expr {$inputs_x + $vertical_channel}]
  place_edge [concat rst_ring_n $ring_outputs] north $outputs_x [expr {$outputs_x + $vertical_channel}]
}

# south: the lower pairs stand on the core's edge, so the pins keep to the
# west region, the gap between the pair columns and the east column. scan
# under the west region, the core clock and its controls under the gap,
# which leads the clock north to the strip, the BIST read data under the
# return path in the gap, and the BIST inputs under the write registers in
# the east column
set scan_ports [concat [port_bits scan_in*] [port_bits scan_out*]]
place_edge $scan_ports south $left [expr {$left + $west_region - 10.0}]
set gap_middle [expr {($gap_left + $gap_right) / 2.0}]
place_edge {scan_en clk_core scan_mode rst_core_n} south [expr {$gap_middle - 10.0}] [expr {$gap_middle + 10.0}]
place_edge [port_bits bist_rdata*] south $gap_left [expr {$gap_middle - 10.0}]
set bist_inputs [concat bist_en [port_bits bist_select*] [port_bits bist_address*] bist_write bist_read \
  [port_bits bist_wdata*] [port_bits bist_mask*]]
place_edge $bist_inputs south [expr {$core_right - $east_column + $sram_side_halo}] [expr {$core_right - $strip_buffer_lane}]

report_die
puts [format "floorplan: tile %.2f x %.2f um, row %.2f um with channels of %.2f um, strip under the tiles %.2f um" \
  $tile_width $tile_height $tile_row_width $vertical_channel $tile_strip]
puts [format "floorplan: west region %.2f um, pair columns %.2f um with a gap of %.2f um, east column %.2f um, pair strip %.2f um" \
  $west_region $pair_width $pair_gap $east_column $strip_height]
report_cells_and_straps
