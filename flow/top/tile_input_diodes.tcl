# antenna diodes at the tiles' inputs
# The top checks its wires into a tile against the gate area of the tile's
# abstract, while the sign-off adds the tile's own wire behind the pin, which
# is long where the first gate stands far inside. A tile without diodes of
# its own gets one beside each signal input, outside its edge.
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster $antenna_diode]
set diode_width [$diode_master getWidth]
set diode_height [$diode_master getHeight]
set diodes 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $tile_master} continue
  set outline [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    lassign [box_centre [$iterm getBBox]] x y
    set gaps [list \
      [expr {$x - [$outline xMin]}] [list [expr {[$outline xMin] - $diode_width}] $y] \
      [expr {[$outline xMax] - $x}] [list [$outline xMax] $y] \
      [expr {$y - [$outline yMin]}] [list $x [expr {[$outline yMin] - $diode_height}]] \
      [expr {[$outline yMax] - $y}] [list $x [$outline yMax]]]
    set best ""
    foreach {gap place} $gaps {
      if {$best eq "" || $gap < [lindex $best 0]} {
        set best [list $gap $place]
      }
    }
    set diode [odb::dbInst_create $block $diode_master tile_input_diode_$diodes]
    [$diode findITerm A] connect $net
    $diode setLocation {*}[lindex $best 1]
    $diode setPlacementStatus PLACED
    incr diodes
  }
}
global_connect
detailed_placement
check_placement
puts "tile input diodes: $diodes tile inputs have a diode beside their pin"
