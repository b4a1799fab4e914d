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

# vertical channel
# a mirrored tile maps its strap at x to x0 + 2 width + channel - x, so VDD
# meets VDD when the vertical channel equals 2 (x_vdd - width) modulo the
# tile's TopMetal1 pitch.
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

# TopMetal1 alignment of the four tiles, once they stand
proc align_tile_straps {} {
  upvar #0 tiles tiles tile_cell tile_cell micron micron tile_width tile_width tile_strap_pitch tile_strap_pitch \
    vdd_phase vdd_phase vss_phase vss_phase strap_miss strap_miss supply_gap supply_gap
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
}

# hard SRAM halos, pin side and back by orientation, and rows cut out of them
proc sram_halos {} {
  upvar #0 block block micron micron srams srams bottom bottom core_height core_height \
    sram_pin_halo sram_pin_halo sram_back_gap sram_back_gap sram_side_halo sram_side_halo halos halos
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

# distance from each pair's strip to the load pins of its tile, along x and y
proc report_pair_distances {} {
  foreach tile $::tiles {
    regexp {(\d+)$} [$tile getName] -> pair
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [$tile getITerms] {
      if {![string match load_* [[$iterm getMTerm] getName]]} continue
      set box [$iterm getBBox]
      set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0 / $::micron}]
      set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0 / $::micron}]
      incr count
    }
    set edges {}
    foreach sram $::srams {
      if {[regexp $::sram_name_pattern [$sram getName] -> sram_pair bank] && $sram_pair == $pair} {
        set box [$sram getBBox]
        lappend edges [$box xMin] [$box xMax] [$box yMin] [$box yMax]
      }
    }
    set ys [lsort -integer [concat {*}[lmap {x0 x1 y0 y1} $edges { list $y0 $y1 }]]]
    set strip_y [expr {([lindex $ys 1] + [lindex $ys 2]) / 2.0 / $::micron}]
    set strip_x [expr {([lindex $edges 0] + [lindex $edges 1]) / 2.0 / $::micron}]
    set pins_x [expr {$sum_x / $count}]
    set pins_y [expr {$sum_y / $count}]
    puts [format "floorplan: pair %d strip centre to the load pins of %s, %.0f um (%.0f across, %.0f up or down)" \
      $pair [$tile getName] [expr {abs($strip_x - $pins_x) + abs($strip_y - $pins_y)}] [expr {abs($strip_x - $pins_x)}] \
      [expr {abs($strip_y - $pins_y)}]]
  }
}

# the figures that every arrangement reports
proc report_die {} {
  puts [format "floorplan: die %.2f x %.2f um (%.3f mm2, aspect %.3f), core %.2f x %.2f um" \
    $::die_width $::die_height [expr {$::die_width * $::die_height / 1e6}] [expr {$::die_width / $::die_height}] \
    $::core_width $::core_height]
}

proc report_cells_and_straps {} {
  puts [format "floorplan: top cells %.0f um2 over %.0f um2 free, utilization %.1f%%" \
    $::cell_area $::free_area [expr {100.0 * $::cell_area / $::free_area}]]
  puts [format "floorplan: TopMetal1 pitch %.2f um, VDD phase %.3f um, VSS phase %.3f um, worst miss %.3f um over %d straps" \
    $::tile_strap_pitch $::vdd_phase $::vss_phase $::strap_miss [expr {4 * ([llength $::tile_vdd] + [llength $::tile_vss])}]]
  puts [format "floorplan: Metal5 over each tile %d of %d tracks free" $::metal5_free $::metal5_tracks]
  report_pair_distances
}
