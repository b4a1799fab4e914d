set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]

# cell area with every flop counted as its scan version
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[dict exists $scan_flop_map [$master getName]]} {
    set master [[ord::get_db] findMaster [dict get $scan_flop_map [$master getName]]]
  }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / $micron / $micron}]
}

# core on whole sites and rows, a held outline or a held height at the tile's utilization
set site_width 0.48
set row_height 3.78
if {[info exists core_size]} {
  lassign $core_size core_width core_height
} elseif {[info exists row_pitch_steps]} {
  lassign $core_margin bottom top left right
  set core_width [expr {$row_pitch_steps * $top_strap_pitch / 2.0 - $channel - $left - $right}]
  set core_height [expr {ceil($cell_area / $utilization / $core_width / $row_height) * $row_height}]
} else {
  set core_height [expr {$core_rows * $row_height}]
  set sites [expr {int(ceil($cell_area / $utilization / $core_height / $site_width))}]
  set core_width [expr {$sites * $site_width}]
}
lassign $core_margin bottom top left right
set die_width [expr {$left + $core_width + $right}]
set die_height [expr {$bottom + $core_height + $top}]
puts [format "floorplan: %.0f um2 of cells, core %.2f x %.2f um, die %.2f x %.2f um, utilization %.1f%%" \
  $cell_area $core_width $core_height $die_width $die_height [expr {100.0 * $cell_area / $core_width / $core_height}]]

initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $left $bottom [expr {$left + $core_width}] [expr {$bottom + $core_height}]]
make_kit_tracks

# The top places u_tile0 (R0) and u_tile2 (MX) with their west edges at x0,
# u_tile1 (MY) and u_tile3 (R180) at x0 + width + channel. A mirrored copy
# maps a TopMetal1 strap at x to x0 + 2 width + channel - x, so the strap
# pattern must be symmetric about the middle of the vertical channel: a VDD
# strap, extended by the pitch, lies at width + channel / 2. The top then has
# VDD at x0 plus that offset, modulo its pitch.
set top_strap_offset [expr {fmod($die_width + $channel / 2.0, $top_strap_pitch)}]
set half_pitch [expr {$top_strap_pitch / 2.0}]
set straps {}
for {set k -2} {$top_strap_offset + $k * $half_pitch < $die_width} {incr k} {
  set x [expr {$top_strap_offset + $k * $half_pitch}]
  if {$x - $top_strap_width / 2.0 < $left || $x + $top_strap_width / 2.0 > $die_width - $right} continue
  lappend straps $x [expr {$k % 2 ? "VSS" : "VDD"}]
}

set mirrored_origin [expr {$die_width + $channel}]
set places [list R0 0.0 MX 0.0 MY $mirrored_origin R180 $mirrored_origin]
if {$pin_edge eq "south"} {
  set places [list R0 0.0 MY $mirrored_origin R0 [expr {2.0 * $mirrored_origin}] MY [expr {3.0 * $mirrored_origin}]]
}
foreach {orient origin} $places {
  foreach {x net} $straps {
    set global [expr {$orient in {MY R180} ? $origin + $die_width - $x : $origin + $x}]
    set phase [expr {fmod($global - $top_strap_offset + 10 * $top_strap_pitch, $top_strap_pitch)}]
    set expected [expr {$net eq "VDD" ? 0.0 : $half_pitch}]
    set miss [expr {min(abs($phase - $expected), $top_strap_pitch - abs($phase - $expected))}]
    if {$miss > 0.001} {
      error [format "floorplan: %s strap at %.3f lands %.3f um off the top's %s grid in %s" $net $x $miss $net $orient]
    }
  }
}
if {$channel > 30.0} {
  error "floorplan: the channel of $channel um is over 30 um"
}
puts [format "floorplan: TopMetal1 VDD offset %.3f um, pitch %.2f um, %d straps, aligned at %s" \
  $top_strap_offset $top_strap_pitch [expr {[llength $straps] / 2}] $places]

# signal pins on the west edge, grouped from south to north
proc bus_bits {block name} {
  set bits {}
  foreach term [$block getBTerms] {
    set term_name [$term getName]
    if {$term_name eq $name} {
      lappend bits [list 0 $term_name]
    } elseif {[string first "$name\[" $term_name] == 0 && [regexp {\[(\d+)\]$} $term_name -> bit]} {
      lappend bits [list $bit $term_name]
    }
  }
  lmap bit [lsort -integer -index 0 $bits] { lindex $bit 1 }
}

set pin_groups {
  {out_q out_i}
  {load_valid load_index load_word}
  {sample_q sample_i}
  {advance strobe}
  {rst_core_n scan_en scan_in scan_out}
}
# or on the south edge, from west to east, where the tiles stand in a row
set position [expr {8 * $pin_pitch}]
set placed {clk_core}
foreach group $pin_groups {
  foreach name $group {
    foreach port [bus_bits $block $name] {
      lappend placed $port
      if {$pin_edge eq "south"} {
        place_pin -pin_name $port -layer $pin_layer -location [list $position 1.0] -pin_size {0.2 2.0} -force_to_die_boundary
      } else {
        place_pin -pin_name $port -layer $pin_layer -location [list 0.5 $position] -pin_size {1.0 0.2} -force_to_die_boundary
      }
      set position [expr {$position + $pin_pitch}]
    }
  }
  set position [expr {$position + $pin_group_gap}]
}
set edge_length [expr {$pin_edge eq "south" ? $die_width - $right - 8 * $pin_pitch : $die_height - $top}]
if {$position > $edge_length} {
  error "floorplan: the $pin_edge edge holds no more than $edge_length um of pins"
}
foreach term [$block getBTerms] {
  if {[$term getSigType] eq "SIGNAL" && [$term getName] ni $placed} {
    error "floorplan: port [$term getName] is in no pin group"
  }
}

# clock pin at the inner corner, which the mirrored copies bring to the block centre
if {$pin_edge eq "south"} {
  place_pin -pin_name clk_core -layer $pin_layer -location [list [expr {$die_width - 4 * $pin_pitch}] 1.0] \
    -pin_size {0.2 2.0} -force_to_die_boundary
} else {
  place_pin -pin_name clk_core -layer $pin_layer -location [list [expr {$die_width - 0.5}] [expr {4 * $pin_pitch}]] \
    -pin_size {1.0 0.2} -force_to_die_boundary
}
