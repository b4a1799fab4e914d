source flow/common/setup.tcl
load_stage 3_scan

set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / $micron}]
set tiles [lmap index {0 1 2 3} { $block findInst u_tile$index }]
set top_layer [[$block getTech] findLayer TopMetal1]

proc strap_boxes {inst net} {
  set transform [$inst getTransform]
  set straps {}
  foreach mpin [[[$inst getMaster] findMTerm $net] getMPins] {
    foreach box [$mpin getGeometry] {
      if {[$box getTechLayer] ne $::top_layer} continue
      set rect [odb::Rect]
      $rect init [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      $transform apply $rect
      set key [list [$rect xMin] [$rect xMax]]
      set span [list [$rect yMin] [$rect yMax]]
      if {[dict exists $straps $key]} {
        lassign [dict get $straps $key] low high
        set span [list [expr {min($low, [$rect yMin])}] [expr {max($high, [$rect yMax])}]]
      }
      dict set straps $key $span
    }
  }
  set boxes {}
  dict for {key span} $straps {
    lassign $key x_low x_high
    lassign $span y_low y_high
    lappend boxes [list $x_low $y_low $x_high $y_high]
  }
  lsort -integer -index 0 $boxes
}

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name top -voltage_domains CORE -pins TopMetal1

# cell rails
add_pdn_stripe -grid top -layer Metal1 -width $rail_width -followpins

# Metal5 straps run midway between two rails, as in the tile, since over a
# rail of the other net they would cut that rail's stack down from TopMetal1
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / $micron}]
add_pdn_stripe -grid top -layer $strap_layer -width $strap_width -pitch $strap_pitch \
  -offset [expr {$row_height / 2.0}] -starts_with POWER

# TopMetal1 straps on the tiles' own positions, pitch and width
lassign [lindex [strap_boxes [lindex $tiles 0] VDD] 0] vdd_left - vdd_right
set top_strap_width [expr {($vdd_right - $vdd_left) / $micron}]
set top_strap_pitch [expr {([lindex [strap_boxes [lindex $tiles 0] VDD] 1 0] - $vdd_left) / $micron}]
set vdd_phase [expr {($vdd_left + $vdd_right) / 2.0 / $micron}]
set top_strap_offset [expr {fmod($vdd_phase - $core_left, $top_strap_pitch)}]
if {$top_strap_offset < 0.0} {
  set top_strap_offset [expr {$top_strap_offset + $top_strap_pitch}]
}

# the pattern only begins at its offset, so where the first VDD strap lies
# over half a pitch into the core, the VSS strap before it leads instead
set first_net POWER
set first_offset $top_strap_offset
if {$top_strap_offset >= $top_strap_pitch / 2.0} {
  set first_net GROUND
  set first_offset [expr {$top_strap_offset - $top_strap_pitch / 2.0}]
}
add_pdn_stripe -grid top -layer TopMetal1 -width $top_strap_width -pitch $top_strap_pitch \
  -spacing [expr {$top_strap_pitch / 2.0 - $top_strap_width}] -offset $first_offset \
  -starts_with $first_net -extend_to_boundary

# rows narrower than the strap pitch (the west strip, the vertical channel)
# can miss one net altogether. each such row segment gets one strap of that
# net near its middle, clear of the other net's strap.
set phase(VDD) [expr {$core_left + $top_strap_offset}]
set phase(VSS) [expr {$phase(VDD) + $top_strap_pitch / 2.0}]
set clearance [expr {2.0 * $top_strap_width}]
set extra_straps {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set low [expr {[$box xMin] / $micron}]
  set high [expr {[$box xMax] / $micron}]
  foreach net_name {VDD VSS} {
    set first [expr {$phase($net_name) + ceil(($low + $top_strap_width / 2.0 - $phase($net_name)) / $top_strap_pitch) * $top_strap_pitch}]
    if {$first + $top_strap_width / 2.0 <= $high} continue
    set other [expr {$net_name eq "VDD" ? "VSS" : "VDD"}]
    set middle [expr {($low + $high) / 2.0}]
    set nearest [expr {$phase($other) + round(($middle - $phase($other)) / $top_strap_pitch) * $top_strap_pitch}]
    if {abs($middle - $nearest) < $clearance} {
      set middle [expr {$middle < $nearest ? $nearest - $clearance : $nearest + $clearance}]
    }
    set strap [list $net_name [format %.3f $middle]]
    if {$strap ni $extra_straps} {
      lappend extra_straps $strap
    }
  }
}
foreach strap $extra_straps {
  lassign $strap net_name x
  add_pdn_stripe -grid top -layer TopMetal1 -width $top_strap_width -pitch $top_strap_pitch -nets $net_name \
    -offset [expr {$x - $core_left}] -number_of_straps 1 -extend_to_boundary
}

add_pdn_connect -grid top -layers {Metal1 TopMetal1}
add_pdn_connect -grid top -layers [list $strap_layer TopMetal1]

# SRAMs
# Metal5 straps cross the upright Metal4 supply pins. the VDD straps keep
# clear of the gap between VDD! and VDDARRAY! in both R0 and MX, so that each
# of them lands on one of the two pins.
define_pdn_grid -name sram -macro -cells $sram_master -voltage_domains CORE
add_pdn_stripe -grid sram -layer Metal5 -width $sram_strap_width -pitch $sram_strap_pitch \
  -spacing [expr {$sram_strap_pitch / 2.0 - $sram_strap_width}] -offset $sram_strap_offset -starts_with POWER
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

# tiles
# pdngen stops the top's straps short of a block's own TopMetal1, and it
# rebuilds a grid that leaves supply pins apart until it fails. the tiles are
# therefore left off the supply nets while it runs, and each tile strap is
# then carried across by a wire of its net to the top segments next to it.
# pdngen drops a segment between the die edge and a tile that reaches no
# rail, so one joined segment is enough.
foreach tile $tiles {
  foreach net_name {VDD VSS} {
    [$tile findITerm $net_name] disconnect
  }
}

pdngen

global_connect
set bridges 0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set segments {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $top_layer} {
        lappend segments [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  set swire [odb::dbSWire_create $net ROUTED]
  foreach tile $tiles {
    foreach strap [strap_boxes $tile $net_name] {
      lassign $strap x_low y_low x_high y_high
      set below $y_low
      set above $y_high
      foreach segment $segments {
        lassign $segment segment_x_low segment_y_low segment_x_high segment_y_high
        if {$segment_x_low != $x_low || $segment_x_high != $x_high} continue
        if {$segment_y_high <= $y_low && ($below == $y_low || $segment_y_high > $below)} {
          set below $segment_y_high
        }
        if {$segment_y_low >= $y_high && ($above == $y_high || $segment_y_low < $above)} {
          set above $segment_y_low
        }
      }
      if {$below == $y_low && $above == $y_high} {
        error [format "pdn: %s %s strap at %.3f um has no top strap to join" \
          [$tile getName] $net_name [expr {$x_low / $micron}]]
      }
      odb::dbSBox_create $swire $top_layer $x_low $below $x_high $above STRIPE
      incr bridges
    }
  }
}
puts [format "pdn: TopMetal1 width %.2f um, pitch %.2f um, VDD at %.3f um, %d straps added in narrow rows, %d tile straps joined" \
  $top_strap_width $top_strap_pitch $vdd_phase [llength $extra_straps] $bridges]

check_power_grid -net VDD
check_power_grid -net VSS

# edge registers, once the scan flops exist
source flow/top/strips.tcl

save_stage 4_pdn
