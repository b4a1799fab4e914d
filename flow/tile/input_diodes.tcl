# antenna diodes at the inputs
# The top checks its wires into a tile against the gate area of the tile's
# abstract, while the sign-off adds the tile's own wire behind the pin, which
# is long where the first gate stands far inside. A diode beside each signal
# input takes the charge of both wires.
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster $antenna_diode]
set diodes 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
  set box [$bterm getBBox]
  set diode [odb::dbInst_create $block $diode_master input_diode_$diodes]
  [$diode findITerm A] connect $net
  $diode setLocation [$box xMin] [$box yMin]
  $diode setPlacementStatus PLACED
  incr diodes
}
global_connect
detailed_placement
check_placement
puts "input diodes: $diodes signal inputs have a diode beside their pin"
