set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set site_width 0.48
set row_height 3.78

proc on_grid {value step} {
  expr {round($value / $step) * $step}
}

proc strap_centres {master net layer} {
  set centres {}
  foreach mpin [[$master findMTerm $net] getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] eq $layer} {
        lappend centres [expr {([$box xMin] + [$box xMax]) / 2.0 / $::micron}]
      }
    }
  }
  lsort -real -unique $centres
}

proc phase_gap {a b pitch} {
  set gap [expr {fmod(abs($a - $b), $pitch)}]
  expr {min($gap, $pitch - $gap)}
}

# macros and the top's own cell area, every flop counted as its scan version
set tiles [lmap index {0 1 2 3} { $block findInst u_tile$index }]
set tile_cell [[lindex $tiles 0] getMaster]
set srams {}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq $sram_master} {
    lappend srams $inst
  }
  if {[$master isBlock]} continue
  if {[dict exists $scan_flop_map [$master getName]]} {
    set master [[ord::get_db] findMaster [dict get $scan_flop_map [$master getName]]]
  }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / $micron / $micron}]
}
if {[llength $srams] != 8} {
  error "floorplan: expected 8 instances of $sram_master, found [llength $srams]"
}
set sram_cell [[lindex $srams 0] getMaster]
set tile_width [expr {[$tile_cell getWidth] / $micron}]
set tile_height [expr {[$tile_cell getHeight] / $micron}]
set sram_width [expr {[$sram_cell getWidth] / $micron}]
set sram_height [expr {[$sram_cell getHeight] / $micron}]

# channels
# a mirrored tile maps its strap at x to x0 + 2 width + channel - x, so VDD
# meets VDD when the vertical channel equals 2 (x_vdd - width) modulo the
# tile's TopMetal1 pitch. the horizontal channel only has to keep the rows.
set tile_vdd [strap_centres $tile_cell VDD TopMetal1]
set tile_vss [strap_centres $tile_cell VSS TopMetal1]
set tile_strap_pitch [expr {[lindex $tile_vdd 1] - [lindex $tile_vdd 0]}]
set vertical_channel [expr {fmod(2.0 * ([lindex $tile_vdd 0] - $tile_width), $tile_strap_pitch)}]
if {$vertical_channel < 0.0} {
  set vertical_channel [expr {$vertical_channel + $tile_strap_pitch}]
}
set vertical_channel [on_grid $vertical_channel 0.005]
if {$vertical_channel > $channel_max} {
  error [format "floorplan: the tile's straps need a vertical channel of %.3f um, over %.1f um" $vertical_channel $channel_max]
}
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

# TopMetal1 alignment of the four tiles
set phases [dict create VDD {} VSS {}]
foreach tile $tiles {
  set x0 [expr {[[$tile getBBox] xMin] / $micron}]
  set mirrored [expr {[$tile getOrient] in {MY R180}}]
  foreach net {VDD VSS} {
    foreach x [strap_centres $tile_cell $net TopMetal1] {
      set global [expr {$mirrored ? $x0 + $tile_width - $x : $x0 + $x}]
      dict lappend phases $net [expr {fmod($global, $tile_strap_pitch)}]
    }
  }
}
set vdd_phase [lindex [dict get $phases VDD] 0]
set vss_phase [lindex [dict get $phases VSS] 0]
set strap_miss 0.0
foreach {net phase} [list VDD $vdd_phase VSS $vss_phase] {
  foreach other [dict get $phases $net] {
    set strap_miss [expr {max($strap_miss, [phase_gap $other $phase $tile_strap_pitch])}]
  }
}
set supply_gap [phase_gap $vdd_phase $vss_phase $tile_strap_pitch]
if {$strap_miss > 0.005 || abs($supply_gap - $tile_strap_pitch / 2.0) > 0.005} {
  error [format "floorplan: tile straps miss a common grid by %.3f um, VDD to VSS %.3f um" $strap_miss $supply_gap]
}

# SRAM column, pairs 0 to 3 from north to south, bank A (R0) above its strip and bank B (MX) below
# the SRAMs' Metal5 straps end at their edges, so a TopMetal1 strap over an
# edge would get no vias there, and the grid drops rows that no regular strap
# of each net crosses. the column moves west by whole sites until both edges
# are clear and the east strip holds a strap of each net.
set strap_box [lindex [[lindex [[$tile_cell findMTerm VDD] getMPins] 0] getGeometry] 0]
set tile_strap_width [expr {[$strap_box getDX] / $micron}]

proc under_strap {x} {
  foreach phase [list $::vdd_phase $::vss_phase] {
    if {[phase_gap $x $phase $::tile_strap_pitch] < $::tile_strap_width / 2.0 + 1.0} {
      return 1
    }
  }
  return 0
}

proc holds_both_nets {low high} {
  foreach phase [list $::vdd_phase $::vss_phase] {
    set half [expr {$::tile_strap_width / 2.0}]
    set first [expr {$phase + ceil(($low + $half - $phase) / $::tile_strap_pitch) * $::tile_strap_pitch}]
    if {$first + $half > $high} {
      return 0
    }
  }
  return 1
}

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
set core_top [expr {$bottom + $core_height}]
set halos {}
foreach sram $srams {
  set box [$sram getBBox]
  set below [expr {[$sram getOrient] eq "R0" ? $sram_pin_halo : $sram_back_gap}]
  set above [expr {[$sram getOrient] eq "R0" ? $sram_back_gap : $sram_pin_halo}]
  set halo [list \
    [expr {[$box xMin] / $micron - $sram_side_halo}] \
    [expr {max($bottom, [$box yMin] / $micron - $below)}] \
    [expr {[$box xMax] / $micron + $sram_side_halo}] \
    [expr {min($core_top, [$box yMax] / $micron + $above)}]]
  create_blockage -region $halo
  lappend halos [lmap value $halo { expr {round($value * $micron)} }]
}
create_blockage -soft -region [list [expr {$block_x + $tile_width}] $block_y $east_x [expr {$block_y + $block_height}]]
create_blockage -soft -region [list $block_x [expr {$block_y + $tile_height}] [expr {$block_x + $block_width}] $north_y]

# Rows leave the SRAM halos. No cell may stand there, and their rails would
# tie a stack of vias to every TopMetal1 strap in the halo, which takes
# Metal3 and Metal5 tracks from the mouths of the pair strips.
set site [[lindex [$block getRows] 0] getSite]
set site_step [$site getWidth]
foreach row [$block getRows] {
  set box [$row getBBox]
  set pieces [list [list [$box xMin] [$box xMax]]]
  foreach halo $halos {
    lassign $halo halo_left halo_bottom halo_right halo_top
    if {[$box yMax] <= $halo_bottom || [$box yMin] >= $halo_top} continue
    set cut {}
    foreach piece $pieces {
      lassign $piece low high
      if {$high <= $halo_left || $low >= $halo_right} {
        lappend cut $piece
        continue
      }
      if {$low < $halo_left} {
        lappend cut [list $low [expr {$low + ($halo_left - $low) / $site_step * $site_step}]]
      }
      if {$high > $halo_right} {
        lappend cut [list [expr {$high - ($high - $halo_right) / $site_step * $site_step}] $high]
      }
    }
    set pieces $cut
  }
  if {$pieces eq [list [list [$box xMin] [$box xMax]]]} continue
  set name [$row getName]
  set orient [$row getOrient]
  set y [$box yMin]
  odb::dbRow_destroy $row
  foreach piece $pieces {
    lassign $piece low high
    set sites [expr {($high - $low) / $site_step}]
    if {$sites > 0} {
      odb::dbRow_create $block ${name}_$low $site $low $y $orient HORIZONTAL $sites $site_step
    }
  }
}

# top ports on their edges
proc port_bits {pattern} {
  set bits {}
  foreach port [get_ports $pattern] {
    set name [get_full_name $port]
    set bit 0
    regexp {\[(\d+)\]$} $name -> bit
    lappend bits [list $bit $name]
  }
  lmap entry [lsort -integer -index 0 $bits] { lindex $entry 1 }
}

proc place_edge {ports edge from to} {
  set step [expr {($to - $from) / [llength $ports]}]
  set position [expr {$from + $step / 2.0}]
  foreach port $ports {
    switch $edge {
      west { set layer $::horizontal_pin_layer; set location [list 0 $position] }
      east { set layer $::horizontal_pin_layer; set location [list $::die_width $position] }
      south { set layer $::vertical_pin_layer; set location [list $position 0] }
      north { set layer $::vertical_pin_layer; set location [list $position $::die_height] }
    }
    place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
    set position [expr {$position + $step}]
  }
}

# The capture bus crosses the SRAM column on Metal5 above the macros, so its
# pins face the SRAM bodies and keep off the heights of the pair strips,
# whose mouths are filled by the strips' own buses. A pin right at an SRAM
# edge still took Metal3 through a mouth, so the pins keep an inset.
proc place_over_srams {ports edge from to} {
  set spans {}
  set length 0.0
  foreach sram $::srams {
    set box [$sram getBBox]
    set low [expr {max($from, [$box yMin] / $::micron + $::capture_inset)}]
    set high [expr {min($to, [$box yMax] / $::micron - $::capture_inset)}]
    if {$high > $low} {
      lappend spans [list $low $high]
      set length [expr {$length + $high - $low}]
    }
  }
  set first 0
  set covered 0.0
  foreach span [lsort -real -index 0 $spans] {
    lassign $span low high
    set covered [expr {$covered + $high - $low}]
    set last [expr {int(round($covered / $length * [llength $ports]))}]
    if {$last > $first} {
      place_edge [lrange $ports $first [expr {$last - 1}]] $edge $low $high
    }
    set first $last
  }
}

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

# Metal5 tracks over a tile that its own shapes leave free
set metal5_pitch 0.42
set metal5_keepout [expr {0.21 + 0.21 / 2.0}]
set metal5_shapes {}
foreach box [$tile_cell getObstructions] {
  if {[[$box getTechLayer] getName] eq "Metal5"} {
    lappend metal5_shapes [list [expr {[$box yMin] / $micron}] [expr {[$box yMax] / $micron}]]
  }
}
foreach mterm [$tile_cell getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] eq "Metal5"} {
        lappend metal5_shapes [list [expr {[$box yMin] / $micron}] [expr {[$box yMax] / $micron}]]
      }
    }
  }
}
set metal5_tracks [expr {int(floor($tile_height / $metal5_pitch))}]
set metal5_free 0
for {set track 0} {$track < $metal5_tracks} {incr track} {
  set y [expr {($track + 0.5) * $metal5_pitch}]
  set free 1
  foreach shape $metal5_shapes {
    lassign $shape low high
    if {$y > $low - $metal5_keepout && $y < $high + $metal5_keepout} {
      set free 0
      break
    }
  }
  incr metal5_free $free
}

puts [format "floorplan: die %.2f x %.2f um (%.3f mm2, aspect %.3f), core %.2f x %.2f um" \
  $die_width $die_height [expr {$die_width * $die_height / 1e6}] [expr {$die_width / $die_height}] $core_width $core_height]
puts [format "floorplan: tile %.2f x %.2f um, block %.2f x %.2f um, channels %.2f um vertical and %.2f um horizontal" \
  $tile_width $tile_height $block_width $block_height $vertical_channel $horizontal_channel]
puts [format "floorplan: west strip %.2f um, logic column %.2f um, SRAM column %.2f um, east strip %.2f um, pair strip %.2f um" \
  $west_strip $logic_column $column_width $east_strip $strip_height]
puts [format "floorplan: top cells %.0f um2 over %.0f um2 free, utilization %.1f%%" \
  $cell_area $free_area [expr {100.0 * $cell_area / $free_area}]]
puts [format "floorplan: TopMetal1 pitch %.2f um, VDD phase %.3f um, VSS phase %.3f um, worst miss %.3f um over %d straps" \
  $tile_strap_pitch $vdd_phase $vss_phase $strap_miss [expr {4 * ([llength $tile_vdd] + [llength $tile_vss])}]]
puts [format "floorplan: Metal5 over each tile %d of %d tracks free" $metal5_free $metal5_tracks]
