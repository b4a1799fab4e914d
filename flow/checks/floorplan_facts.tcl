set check floorplan
source flow/checks/common.tcl

set level [input CHECK_LEVEL tile]
set module [input [string toupper $level]_MODULE geneva_$level]
set tile_module [input TILE_MODULE geneva_tile]
set database [input CHECK_DATABASE build/$module/5_place.odb]
set settings_file [input FLOW_SETTINGS flow/$level/settings.tcl]
set tile_lef [input TILE_LEF build/$tile_module/views/$tile_module.lef]
set facts_file [input CHECK_FACTS $results/floorplan/$level.facts]
require_files $check $database $settings_file

read_layout $check $level $database $tile_lef

set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
file mkdir [file dirname $facts_file]
set facts [open $facts_file w]

proc fact {args} {
  puts $::facts [join $args \t]
}

proc box {rect} {
  lmap value [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]] {
    format %.3f [expr {$value / $::micron}]
  }
}

fact level $level
fact database $database
fact die {*}[box [$block getDieArea]]
fact core {*}[box [$block getCoreArea]]

# cells and macros
set cell_area 0.0
set cells 0
set spacers 0
set spare_area 0.0
set spares 0
set srams {}
set masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    fact block [$inst getName] [$master getName] [$inst getOrient] [$inst getPlacementStatus] {*}[box [$inst getBBox]]
    dict set masters [$master getName] $master
    if {[string match RM_IHPSG13* [$master getName]]} {
      lappend srams $inst
    }
  } elseif {[$master getType] eq "CORE_SPACER"} {
    incr spacers
  } else {
    incr cells
    set area [expr {[$master getWidth] * [$master getHeight] / $micron / $micron}]
    set cell_area [expr {$cell_area + $area}]
    if {[string match spare_* [$inst getName]]} {
      incr spares
      set spare_area [expr {$spare_area + $area}]
    }
  }
}
fact cells $cells [format %.3f $cell_area] $spacers $spares [format %.3f $spare_area]

dict for {name master} $masters {
  set shapes [$master getObstructions]
  foreach mterm [$master getMTerms] {
    fact master_pin $name [$mterm getName] [$mterm getIoType] [$mterm getSigType]
    foreach mpin [$mterm getMPins] {
      lappend shapes {*}[$mpin getGeometry]
    }
  }
  set layers {}
  foreach shape $shapes {
    if {[$shape getTechLayer] ne "NULL"} {
      dict incr layers [[$shape getTechLayer] getName]
    }
  }
  dict for {layer count} $layers {
    fact master_layer $name $layer $count
  }
}

foreach blockage [$block getBlockages] {
  fact blockage [expr {[$blockage isSoft] ? "soft" : "hard"}] {*}[box [$blockage getBBox]]
}

# ports, and the clock pins of the tile instances
foreach term [$block getBTerms] {
  foreach bpin [$term getBPins] {
    foreach shape [$bpin getBoxes] {
      fact port [$term getName] [$term getIoType] [$term getSigType] [[$shape getTechLayer] getName] {*}[box $shape]
    }
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $tile_module} continue
  set clock [$inst findITerm clk_core]
  if {$clock ne "NULL"} {
    fact tile_clock_pin [$inst getName] {*}[box [$clock getBBox]]
  }
}

# layers in use
set special {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getBlockVia]
        }
        dict incr special [[$via getTopLayer] getName]
      } else {
        dict incr special [[$shape getTechLayer] getName]
      }
    }
  }
}
dict for {layer count} $special {
  fact special_layer $layer $count
}

set decoder [odb::dbWireDecoder]
set routed {}
set routed_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  incr routed_nets
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode == $odb::dbWireDecoder_PATH || $opcode == $odb::dbWireDecoder_JUNCTION \
        || $opcode == $odb::dbWireDecoder_SHORT || $opcode == $odb::dbWireDecoder_VWIRE} {
      dict incr routed [[$decoder getLayer] getName]
    } elseif {$opcode == $odb::dbWireDecoder_TECH_VIA || $opcode == $odb::dbWireDecoder_VIA} {
      set via [expr {$opcode == $odb::dbWireDecoder_TECH_VIA ? [$decoder getTechVia] : [$decoder getVia]}]
      dict incr routed [[$via getTopLayer] getName]
    }
  }
}
fact routed_nets $routed_nets
dict for {layer count} $routed {
  fact routed_layer $layer $count
}

# the flow's settings, read in an interpreter of their own
interp create settings
settings eval [list set platform $platform]
settings eval {set block_lefs {}}
settings eval [list source $settings_file]
foreach name [lsort [settings eval {info vars}]] {
  if {[string match tcl* $name] || $name in {argc argv argv0 auto_path errorCode errorInfo platform}
      || [settings eval [list array exists $name]]} continue
  fact setting $name [string map {"\n" " " "\t" " "} [settings eval [list set $name]]]
}

# cells that sit in an SRAM's halo, as wide on each side as the flow's settings make it
if {$level eq "top"} {
  set pin_halo [expr {[settings eval {set sram_pin_halo}] * $micron}]
  set back_gap [expr {[settings eval {set sram_back_gap}] * $micron}]
  set side_halo [expr {[settings eval {set sram_side_halo}] * $micron}]
}
foreach sram $srams {
  set outline [$sram getBBox]
  set pin_below [expr {[$sram getOrient] eq "R0"}]
  set x0 [expr {[$outline xMin] - $side_halo}]
  set y0 [expr {[$outline yMin] - ($pin_below ? $pin_halo : $back_gap)}]
  set x1 [expr {[$outline xMax] + $side_halo}]
  set y1 [expr {[$outline yMax] + ($pin_below ? $back_gap : $pin_halo)}]
  set inside 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    set cell [$inst getBBox]
    if {[$cell xMax] > $x0 && [$cell xMin] < $x1 && [$cell yMax] > $y0 && [$cell yMin] < $y1} {
      incr inside
    }
  }
  fact halo_cells [$sram getName] $inside
}

interp delete settings

# netlist for the chain trace
set netlist [file rootname $facts_file].v
write_verilog $netlist
fact netlist $netlist
close $facts
puts "$check: facts of $database in $facts_file"
