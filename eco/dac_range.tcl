source flow/common/setup.tcl
set ::clock_tree_built 1

set base_def $::env(ECO_BASE_DEF)
set routed_def $::env(ECO_ROUTED_DEF)
set touched_file $::env(ECO_TOUCHED)

# the base's final DEF, whose hash the base record gives
read_libraries slow
read_def $base_def
read_constraints

set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]

# dac registers, by channel and bit
set registers [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^u_combiner\.dac_([iq])\W+(\d+)\W} [$inst getName] -> channel bit]} {
    dict set registers $channel $bit $inst
  }
}
foreach channel {i q} {
  if {![dict exists $registers $channel] || [dict size [dict get $registers $channel]] != 14} {
    error "eco: the DAC register of channel $channel does not have 14 bits"
  }
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# spare modules, by number, with their cells by kind
set modules [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^spare_(\d+)_(\w+)_(\d+)$} [$inst getName] -> module kind index]} {
    dict lappend modules $module [list $kind $index $inst]
  }
}
set wanted {nor2_1 4 a21oi_1 2 nand2_1 4 o21ai_1 2 inv_1 2}

proc module_cells {module} {
  set cells [dict create]
  foreach entry [dict get $::modules $module] {
    lassign $entry kind index inst
    dict set cells $kind $index $inst
  }
  return $cells
}

# Each channel takes the whole spare module nearest to the centre of its
# register and its bit-0 port buffer, so that the patch's wires stay short.
set touched {}
set used {}
set patch {}
foreach channel {i q} {
  set bits [dict get $registers $channel]
  set port [$block findBTerm "dac_$channel\[0\]"]
  set port_net [$port getNet]
  set port_buffer ""
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set port_buffer [$iterm getInst]
    }
  }
  if {$port_buffer eq "" || [$port_buffer findITerm A] eq "NULL"} {
    error "eco: dac_$channel\[0\] is not driven by a buffer"
  }
  set buffer_input [$port_buffer findITerm A]
  set bit0_net [[[dict get $bits 0] findITerm Q] getNet]
  if {[$buffer_input getNet] ne $bit0_net} {
    error "eco: the port buffer of dac_$channel\[0\] is not driven by the DAC register"
  }

  set sum_x 0
  set sum_y 0
  foreach inst [concat [dict values $bits] [list $port_buffer]] {
    lassign [centre $inst] x y
    incr sum_x $x
    incr sum_y $y
  }
  set x [expr {$sum_x / 15}]
  set y [expr {$sum_y / 15}]
  set best ""
  set best_distance 0
  dict for {module entries} $modules {
    if {$module in $used} continue
    set cells [module_cells $module]
    set enough 1
    foreach {kind count} $wanted {
      if {![dict exists $cells $kind] || [dict size [dict get $cells $kind]] < $count} {
        set enough 0
      }
    }
    if {!$enough} continue
    lassign [centre [dict get $cells nand2_1 0]] module_x module_y
    set distance [expr {hypot($module_x - $x, $module_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $module
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "eco: no free spare module for channel $channel"
  }
  lappend used $best
  set cells [module_cells $best]
  puts [format "eco: channel %s takes spare module %d, %.1f um from its registers" $channel $best \
    [expr {$best_distance / $micron}]]

  # the register's bits, and the nets of the patch
  set q {}
  for {set bit 0} {$bit < 14} {incr bit} {
    lappend q [[[dict get $bits $bit] findITerm Q] getNet]
  }
  set n [dict create]
  foreach name {pair_1 pair_2 pair_3 pair_4 pair_5 pair_6 quad_1 quad_2 quad_3 high lower upper_n low_n bit_0} {
    dict set n $name [odb::dbNet_create $block eco_dac_${channel}_$name]
  }

  # -8192 is the only code with bit 13 set and bits 12 to 0 clear, and -8191
  # differs from it in bit 0 alone, so bit 0 goes high for that code:
  # bit_0 = q0 | (q13 & !(q1 | ... | q12)). The module has no tie-high cell,
  # so one spare inverter, whose input stays on its tie-low net, gives the
  # high input that turns an o21ai into a two-input NOR.
  set gates [list \
    nor2_1 0 [list A [lindex $q 1] B [lindex $q 2] Y [dict get $n pair_1]] \
    nor2_1 1 [list A [lindex $q 3] B [lindex $q 4] Y [dict get $n pair_2]] \
    nor2_1 2 [list A [lindex $q 5] B [lindex $q 6] Y [dict get $n pair_3]] \
    nor2_1 3 [list A [lindex $q 7] B [lindex $q 8] Y [dict get $n pair_4]] \
    a21oi_1 0 [list A1 [lindex $q 9] A2 [lindex $q 9] B1 [lindex $q 10] Y [dict get $n pair_5]] \
    a21oi_1 1 [list A1 [lindex $q 11] A2 [lindex $q 11] B1 [lindex $q 12] Y [dict get $n pair_6]] \
    nand2_1 0 [list A [dict get $n pair_1] B [dict get $n pair_2] Y [dict get $n quad_1]] \
    nand2_1 1 [list A [dict get $n pair_3] B [dict get $n pair_4] Y [dict get $n quad_2]] \
    nand2_1 2 [list A [dict get $n pair_5] B [dict get $n pair_6] Y [dict get $n quad_3]] \
    inv_1 0 [list Y [dict get $n high]] \
    o21ai_1 0 [list A1 [dict get $n quad_1] A2 [dict get $n quad_2] B1 [dict get $n high] Y [dict get $n lower]] \
    nand2_1 3 [list A [dict get $n lower] B [lindex $q 13] Y [dict get $n upper_n]] \
    inv_1 1 [list A [lindex $q 0] Y [dict get $n low_n]] \
    o21ai_1 1 [list A1 [dict get $n upper_n] A2 [dict get $n quad_3] B1 [dict get $n low_n] Y [dict get $n bit_0]]]

  foreach {kind index pins} $gates {
    set inst [dict get $cells $kind $index]
    $inst setDoNotTouch 0
    foreach {pin net} $pins {
      set iterm [$inst findITerm $pin]
      set old [$iterm getNet]
      if {$old ne "NULL"} {
        lappend touched $old
        $old setDoNotTouch 0
        $iterm disconnect
      }
      $iterm connect $net
    }
    lappend patch [list [$inst getName] $kind $pins]
  }
  $buffer_input disconnect
  $buffer_input connect [dict get $n bit_0]
  lappend touched {*}$q {*}[dict values $n]
}
set touched [lsort -unique $touched]
set names [lmap net $touched { $net getName }]
set handle [open $touched_file w]
puts $handle [join $names \n]
close $handle
foreach entry $patch {
  lassign $entry name kind pins
  puts "eco: $name [join [lmap {pin net} $pins { string cat $pin = [$net getName] }]]"
}
puts "eco: [llength $touched] nets touched"

# every other routed net is held: its wiring becomes special wiring, which
# the router treats as fixed, so that only the touched nets are routed
set held {}
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  if {$net in $touched} {
    odb::dbWire_destroy $wire
    continue
  }
  set special [odb::dbSWire_create $net ROUTED]
  foreach_wire_shape shape $wire {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set box [$via getBBox]
      odb::dbSBox_create $special $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] NONE
    } else {
      odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  lappend held $special
}
puts "eco: [llength $held] routed nets held as special wiring"

# the patch is routed below the grid layers, and its router DRC report takes
# the name of the flow's routing stage, which the CI gate reads
set_routing_layers -signal $eco_layers -clock $eco_layers
global_route -verbose
detailed_route -output_drc $reports/8_droute_drc.rpt -verbose 1

# only the touched nets' wiring is taken from here, and the held wiring has
# patch shapes that DEF can't give as special wires, so it is dropped first
foreach special $held {
  odb::dbSWire_destroy $special
}
write_def $routed_def
