set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set row_step [$site getHeight]
set lane [expr {int(round($strip_buffer_lane * $micron))}]

set row_orients [dict create]
set row_spans [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict set row_orients [$box yMin] [$row getOrient]
  dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax]]
}

# rows already holding a register, by the column of registers they stand in
set taken [dict create west {} east {} west_tiles {} east_tiles {} reset {}]

# with x given, the row must reach there, since macros cut rows apart
proc row_reaches {row_y x} {
  if {$x eq ""} {
    return 1
  }
  foreach span [dict get $::row_spans $row_y] {
    if {$x >= [lindex $span 0] && $x < [lindex $span 1]} {
      return 1
    }
  }
  return 0
}

proc free_row {side y name {x ""}} {
  set row [expr {int(round(double($y - [$::core yMin]) / $::row_step - 0.5))}]
  for {set step 0} {$step < 20} {incr step} {
    set try [expr {$row + ($step % 2 ? -($step + 1) / 2 : $step / 2)}]
    set row_y [expr {[$::core yMin] + $try * $::row_step}]
    if {[dict exists $::row_orients $row_y] && [row_reaches $row_y $x] &&
        (![dict exists $::taken $side] || $row_y ni [dict get $::taken $side])} {
      dict lappend ::taken $side $row_y
      return $row_y
    }
  }
  error "strips: no free row near the pin of $name"
}

proc place_firm {inst x y} {
  set x [expr {[$::core xMin] + ($x - [$::core xMin]) / [$::site getWidth] * [$::site getWidth]}]
  $inst setOrient [dict get $::row_orients $y]
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
}

# port registers
# each register of an edge interface stands in the row nearest its own pin,
# beside a lane along the die edge that stays free for the port buffers and
# the clock tree, so that the capture bus runs straight across the die bit
# for bit. they are set firm here, after the scan swap has built the flops
# anew and before the placer runs.
set placed 0
foreach entry $strip_registers {
  lassign $entry pattern port edge
  foreach inst [$block getInsts] {
    if {![regexp $pattern [$inst getName] -> bit]} continue
    set pin_name [expr {$bit eq "" ? $port : "$port\[$bit\]"}]
    lassign [[$block findBTerm $pin_name] getFirstPinLocation] found pin_x pin_y
    if {!$found} {
      error "strips: port $pin_name of [$inst getName] has no pin"
    }
    # a band with fewer rows than registers takes a second column of them
    set column 0
    while 1 {
      set step [expr {$column * ([[$inst getMaster] getWidth] + [$site getWidth])}]
      set x [expr {$edge eq "west" ? [$core xMin] + $lane + $step : [$core xMax] - $lane - $step - [[$inst getMaster] getWidth]}]
      if {![catch {free_row $edge[expr {$column ? $column : ""}] $pin_y $pin_name $x} y]} break
      if {[incr column] > 2} {
        error $y
      }
    }
    place_firm $inst $x $y
    incr placed
  }
}
puts "strips: $placed port registers placed beside their pins"

# tile edge registers
# the advance and strobe copies and the reset release register of each tile
# stand at the end of the row nearest the pin they drive, against the tile's
# halo, east of the port registers in the west strip.
set placed 0
foreach entry $tile_edge_registers {
  lassign $entry pattern pin
  foreach inst [$block getInsts] {
    if {![regexp $pattern [$inst getName] -> index]} continue
    set tile [$block findInst u_tile$index]
    set tile_box [$tile getBBox]
    set pin_box [[$tile findITerm $pin] getBBox]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    if {$arrangement eq "row"} {
      set pin_x [expr {([$pin_box xMin] + [$pin_box xMax] - [[$inst getMaster] getWidth]) / 2}]
      set y [free_row south_tile$index [expr {[$tile_box yMin] - 2 * $row_step}] u_tile$index/$pin $pin_x]
      place_firm $inst $pin_x $y
    } elseif {[$pin_box xMin] - [$tile_box xMin] < [$tile_box xMax] - [$pin_box xMax]} {
      set y [free_row west_tiles $pin_y u_tile$index/$pin]
      set x [tcl::mathfunc::max {*}[lmap span [dict get $row_spans $y] {
        expr {[lindex $span 1] <= [$tile_box xMin] ? [lindex $span 1] : 0}
      }]]
      place_firm $inst [expr {$x - [[$inst getMaster] getWidth]}] $y
    } else {
      set y [free_row east_tiles $pin_y u_tile$index/$pin]
      set x [tcl::mathfunc::min {*}[lmap span [dict get $row_spans $y] {
        expr {[lindex $span 0] >= [$tile_box xMax] ? [lindex $span 0] : [$core xMax]}
      }]]
      place_firm $inst $x $y
    }
    incr placed
  }
}
puts "strips: $placed tile edge registers placed at their tiles' pins"

# BIST registers and return multiplexer
# the placer puts the BIST registers that feed all four pairs, and the 4:1
# multiplexer of the pair read registers, at the centroid of the pairs,
# inside a pair strip, whose mouth then has to carry every BIST bus. the
# write registers are held in a fence over the east strip instead, whose nets
# enter the pair strips from their east ends, and the return path in a band
# of the logic column.
proc cone {iterm members} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return $members
  }
  foreach driver [$net getITerms] {
    if {![$driver isOutputSignal]} continue
    set inst [$driver getInst]
    if {[$inst getName] in $members || [[$inst getMaster] isBlock] || [$inst findITerm CLK] ne "NULL"} continue
    lappend members [$inst getName]
    foreach input [$inst getITerms] {
      if {[$input isInputSignal]} {
        set members [cone $input $members]
      }
    }
  }
  return $members
}

set tile_right 0
set tile_bottom [$core yMax]
set sram_left [$core xMax]
set sram_right 0
set gap_left [$core xMax]
set gap_right 0
set grid_top 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  if {[$master getName] eq $tile_master} {
    set tile_right [expr {max($tile_right, [$box xMax])}]
    set tile_bottom [expr {min($tile_bottom, [$box yMin])}]
  } elseif {[$master getName] eq $sram_master} {
    set sram_left [expr {min($sram_left, [$box xMin])}]
    set sram_right [expr {max($sram_right, [$box xMax])}]
    set gap_left [expr {min($gap_left, [$box xMax])}]
    set gap_right [expr {max($gap_right, [$box xMin])}]
    set grid_top [expr {max($grid_top, [$box yMax])}]
  }
}
set side_halo [expr {int(round($sram_side_halo * $micron))}]
set fences [dict create \
  west [list $tile_right [expr {[$core yMin] + int(round([lindex $bist_fence_span 0] * ([$core yMax] - [$core yMin])))}] \
    [expr {$sram_left - $side_halo}] \
    [expr {[$core yMin] + int(round([lindex $bist_fence_span 1] * ([$core yMax] - [$core yMin])))}]] \
  east [list [expr {$sram_right + $side_halo}] \
    [expr {[$core yMin] + int(round([lindex $bist_write_span 0] * ([$core yMax] - [$core yMin])))}] \
    [expr {[$core xMax] - $lane}] \
    [expr {[$core yMin] + int(round([lindex $bist_write_span 1] * ([$core yMax] - [$core yMin])))}]]]

# In a row of tiles over a grid of pairs, the write registers stand in the
# east column at the BIST pins and the return path in the gap between the
# pair columns, each over a share of the grid's height. Both begin two
# lanes above the south edge, since the port buffers of the pins below
# were otherwise pushed out of the fences into the pair strips.
if {$arrangement eq "row"} {
  set grid_height [expr {$grid_top - [$core yMin]}]
  set fence_bottom [expr {[$core yMin] + 2 * $lane}]
  dict set fences west [list [expr {$gap_left + $side_halo}] $fence_bottom [expr {$gap_right - $side_halo}] \
    [expr {[$core yMin] + int(round([lindex $bist_fence_span 1] * $grid_height))}]]
  dict set fences east [list [expr {$sram_right + $side_halo}] $fence_bottom [expr {[$core xMax] - $lane}] \
    [expr {[$core yMin] + int(round([lindex $bist_write_span 1] * $grid_height))}]]
}

set bist_return {}
set bist_write {}
foreach inst [$block getInsts] {
  if {[regexp {^u_bist\.bist_rdata\W} [$inst getName]]} {
    lappend bist_return [$inst getName]
    set bist_return [cone [$inst findITerm D] $bist_return]
  }
}
foreach inst [$block getInsts] {
  if {[regexp {^u_bist\.(return_|u_return_gate\.)} [$inst getName]]} {
    lappend bist_return [$inst getName]
  }
}
foreach inst [$block getInsts] {
  if {[regexp {^u_bist\.(address|write_data|bit_mask|memory_enable|write_enable|read_enable|select)\W} \
         [$inst getName]]} {
    lappend bist_write [$inst getName]
  }
  if {[regexp {^u_bist\.u_(data|mask)_gate\.} [$inst getName]]} {
    lappend bist_write [$inst getName]
  }
}
if {[llength $bist_return] < 64} {
  error "strips: the BIST return path has [llength $bist_return] cells, fewer than its 64 registers"
}

foreach {name side} {bist_write east bist_return west} {
  set region [$block findRegion bist_$side]
  if {$region eq "NULL"} {
    set region [odb::dbRegion_create $block bist_$side]
    odb::dbBox_create $region {*}[dict get $fences $side]
  }
  set group [odb::dbGroup_create $region $name]
  foreach member [set $name] {
    $group addInst [$block findInst $member]
  }
  puts [format "strips: %d cells of %s fenced on the %s side" [llength [set $name]] $name $side]
}

# core reset synchronizer
# the core reset releases about 300 registers in every region, and the
# buffer string that the repairs build follows the synchronizer's place. it
# stands at the middle of the logic column, so that the string repeats from
# run to run.
set column_x [expr {($tile_right + $sram_left - $side_halo) / 2}]
set column_y [expr {([$core yMin] + [$core yMax]) / 2}]
if {$arrangement eq "row"} {
  set column_x [expr {([$core xMin] + [$core xMax]) / 2}]
  set column_y [expr {($grid_top + $tile_bottom) / 2}]
}
set placed 0
foreach inst [$block getInsts] {
  if {[regexp $reset_synchronizer [$inst getName]]} {
    place_firm $inst $column_x [free_row reset $column_y [$inst getName]]
    incr placed
  }
}
if {$placed != 2} {
  error "strips: found $placed core reset synchronizer flops, not 2"
}
puts "strips: core reset synchronizer at the middle of the logic column"
