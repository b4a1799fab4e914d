source flow/top/floorplan_parts.tcl

# channels
# the horizontal channel only has to keep the rows
set horizontal_channel [expr {floor($channel_max / $row_height) * $row_height}]

# tile block and SRAM column
set block_width [expr {2 * $tile_width + $vertical_channel}]
set block_height [expr {2 * $tile_height + $horizontal_channel}]
set strip_height [expr {$pair_strip_rows * $row_height}]
set pair_height [expr {2 * $sram_height + 2 * $sram_pin_halo + $strip_height}]
set column_height [expr {4 * $pair_height + 3 * $sram_back_gap}]
set column_width [expr {$sram_width + 2 * $sram_side_halo}]
set fixed_width [expr {$west_strip + $block_width + $column_width + $east_strip}]

# die at 2:1, grown by rows until the logic column has its width and the
# top's cells fit the free area at the target
lassign $core_margin bottom top left right
set rows [expr {int(ceil(max($block_height, $column_height) / $row_height - 1e-6))}]
while 1 {
  set core_height [expr {$rows * $row_height}]
  set die_height [expr {$bottom + $core_height + $top}]
  set core_width [expr {floor((2.0 * $die_height - $left - $right) / $site_width) * $site_width}]
  set logic_column [expr {$core_width - $fixed_width}]
  set keepout [expr {$column_width * $column_height - 4 * $sram_width * $strip_height}]
  set free_area [expr {$core_width * $core_height - $block_width * $block_height - $keepout}]
  if {$logic_column >= $logic_column_min && $cell_area <= $utilization * $free_area} break
  incr rows
}
set die_width [expr {$left + $core_width + $right}]

# where the die is set by its width, the pair strips take the height that
# the column has left, since their mouths carry every net of the pair
if {$pair_strip_fill} {
  set spare [expr {$core_height - $column_height}]
  set strip_rows [expr {int(floor(($strip_height + $spare / 4.0) / $row_height))}]
  set strip_height [expr {$strip_rows * $row_height}]
  set pair_height [expr {2 * $sram_height + 2 * $sram_pin_halo + $strip_height}]
  set column_height [expr {4 * $pair_height + 3 * $sram_back_gap}]
}

initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $left $bottom [expr {$left + $core_width}] [expr {$bottom + $core_height}]]
make_kit_tracks

# tiles, pins facing the west strip (u_tile0, u_tile2) and the logic column (u_tile1, u_tile3)
set block_x [expr {$left + $west_strip}]
set block_y [expr {$bottom + round(($core_height - $block_height) / 2.0 / $row_height) * $row_height}]
set east_x [on_grid [expr {$block_x + $tile_width + $vertical_channel}] 0.005]
set north_y [on_grid [expr {$block_y + $tile_height + $horizontal_channel}] 0.005]
place_macro -macro_name u_tile0 -location [list $block_x $north_y] -orientation R0 -exact
place_macro -macro_name u_tile1 -location [list $east_x $north_y] -orientation MY -exact
place_macro -macro_name u_tile2 -location [list $block_x $block_y] -orientation MX -exact
place_macro -macro_name u_tile3 -location [list $east_x $block_y] -orientation R180 -exact

align_tile_straps

# SRAM column, pairs 0 to 3 from north to south, bank A (R0) above its strip and bank B (MX) below
# the SRAMs' Metal5 straps end at their edges, so a TopMetal1 strap over an
# edge would get no vias there, and the grid drops rows that no regular strap
# of each net crosses. the column moves west by whole sites until both edges
# are clear and the east strip holds a strap of each net.
set core_right [expr {$left + $core_width}]
if {![holds_both_nets $left $block_x]} {
  error "floorplan: the west strip of $west_strip um holds no TopMetal1 strap of one net"
}
set column_x [on_grid [expr {$core_right - $east_strip - $sram_side_halo - $sram_width}] $site_width]
while {[under_strap $column_x] || [under_strap [expr {$column_x + $sram_width}]] ||
       ![holds_both_nets [expr {$column_x + $sram_width + $sram_side_halo}] $core_right]} {
  set column_x [expr {$column_x - $site_width}]
}
set column_top [expr {$bottom + ($core_height + $column_height) / 2.0}]
set taken {}
foreach sram $srams {
  if {![regexp $sram_name_pattern [$sram getName] -> pair bank] || $pair > 3 || $bank > 1 || "$pair,$bank" in $taken} {
    error "floorplan: [$sram getName] names no free pair and bank"
  }
  lappend taken "$pair,$bank"
  set pair_top [expr {$column_top - $pair * ($pair_height + $sram_back_gap)}]
  if {$bank == 0} {
    set y [on_grid [expr {$pair_top - $sram_height}] 0.005]
    place_macro -macro_name [$sram getName] -location [list $column_x $y] -orientation R0 -exact
  } else {
    set y [on_grid [expr {$pair_top - $pair_height}] 0.005]
    place_macro -macro_name [$sram getName] -location [list $column_x $y] -orientation MX -exact
  }
}

set logic_column [expr {$column_x - $sram_side_halo - $block_x - $block_width}]
set east_strip [expr {$core_right - $column_x - $sram_width - $sram_side_halo}]

foreach inst [concat $tiles $srams] {
  $inst setPlacementStatus FIRM
}
cut_rows

# halos and channels
# SRAM halos are hard. the tile channels are soft, so that the clock tree
# and repair may still put buffers where the four clock pins meet.
sram_halos
create_blockage -soft -region [list [expr {$block_x + $tile_width}] $block_y $east_x [expr {$block_y + $block_height}]]
create_blockage -soft -region [list $block_x [expr {$block_y + $tile_height}] [expr {$block_x + $block_width}] $north_y]

# west and east: the capture bus runs straight across, bit for bit, with the
# sample and the DAC word at the horizontal channel
set channel_y [expr {$block_y + $tile_height + $horizontal_channel / 2.0}]
set block_top [expr {$block_y + $block_height}]
set sample_band 60.0
set capture_low [port_bits cap_in*]
set capture_high [lrange $capture_low 80 end]
set capture_low [lrange $capture_low 0 79]
place_over_srams $capture_low west $block_y [expr {$channel_y - $sample_band}]
place_edge [concat [port_bits adc_i*] [port_bits adc_q*] adc_valid adc_ramp_start] west \
  [expr {$channel_y - $sample_band}] [expr {$channel_y + $sample_band}]
place_over_srams $capture_high west [expr {$channel_y + $sample_band}] $block_top

set capture_low [port_bits cap_out*]
set capture_high [lrange $capture_low 80 end]
set capture_low [lrange $capture_low 0 79]
place_over_srams $capture_low east $block_y [expr {$channel_y - $sample_band}]
place_edge [concat [port_bits dac_i*] [port_bits dac_q*] dac_valid] east \
  [expr {$channel_y - $sample_band}] [expr {$channel_y + $sample_band}]
place_over_srams $capture_high east [expr {$channel_y + $sample_band}] $block_top

# north and south groups end at the SRAM column's halo, since the column
# stands flush with the core and leaves only the core margin to route along
set column_edge [expr {$column_x - $sram_side_halo}]

# north: the ring, over the ring node at the north end of the logic column
set ring_span 200.0
place_edge [concat ring_out_valid [port_bits ring_out_data*]] north \
  [expr {$column_edge - $ring_span}] $column_edge
place_edge {clk_ring rst_ring_n} north [expr {$column_edge - $ring_span - 20.0}] [expr {$column_edge - $ring_span}]
place_edge [concat ring_in_valid [port_bits ring_in_data*]] north \
  [expr {$column_edge - 2.0 * $ring_span - 20.0}] [expr {$column_edge - $ring_span - 20.0}]

# south: each tile's chains below the side that its scan pins face, the
# core clock below the vertical channel, which leads it to the four tile
# clock pins, and BIST under the BIST port at the south end of the logic column
set logic_x [expr {$block_x + $block_width}]
set clock_x [expr {$block_x + $tile_width + $vertical_channel / 2.0}]
set scan_span 200.0
set west_scan {}
set east_scan {}
foreach direction {in out} {
  foreach port [port_bits scan_${direction}*] {
    regexp {\[(\d+)\]$} $port -> chain
    if {$chain < 16 && ($chain / 4) % 2 == 0} {
      lappend west_scan $port
    } else {
      lappend east_scan $port
    }
  }
}
place_edge $west_scan south $block_x [expr {$block_x + $scan_span}]
place_edge {scan_en clk_core scan_mode} south [expr {$clock_x - 10.0}] [expr {$clock_x + 10.0}]
# the BIST inputs stand below the write registers in the east strip, the
# read data below the return path in the logic column, reaching west under
# u_tile3
set return_start [expr {min($logic_x, $column_edge - $bist_pin_span)}]
place_edge $east_scan south [expr {$return_start - $scan_span}] $return_start

set bist_inputs [concat bist_en [port_bits bist_select*] [port_bits bist_address*] bist_write bist_read \
  [port_bits bist_wdata*] [port_bits bist_mask*]]
place_edge rst_core_n south $return_start [expr {$return_start + 10.0}]
place_edge $bist_inputs south [expr {$column_x + $sram_width + $sram_side_halo}] [expr {$core_right - $strip_buffer_lane}]
place_edge [port_bits bist_rdata*] south $return_start $column_edge

report_die
puts [format "floorplan: tile %.2f x %.2f um, block %.2f x %.2f um, channels %.2f um vertical and %.2f um horizontal" \
  $tile_width $tile_height $block_width $block_height $vertical_channel $horizontal_channel]
puts [format "floorplan: west strip %.2f um, logic column %.2f um, SRAM column %.2f um, east strip %.2f um, pair strip %.2f um" \
  $west_strip $logic_column $column_width $east_strip $strip_height]
report_cells_and_straps
