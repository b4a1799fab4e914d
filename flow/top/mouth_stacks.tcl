# Every rail of a pair strip has a stack from Metal1 to each TopMetal1 strap,
# and the stacks take Metal3 and Metal5 tracks at each strap, where the mouth
# carries its pair's nets. The rails run on past both ends of the SRAM
# column, so they can be fed from the stacks there instead.
proc remove_mouth_stacks {} {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set pair_edges [dict create]
  set mouth_wests [dict create]
  set mouth_easts [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::sram_master} continue
    regexp $::sram_name_pattern [$inst getName] -> pair bank
    set box [$inst getBBox]
    dict lappend pair_edges $pair [$box yMin] [$box yMax]
    dict set mouth_wests $pair [expr {[$box xMin] - round($::sram_side_halo * $micron)}]
    dict set mouth_easts $pair [expr {[$box xMax] + round($::sram_side_halo * $micron)}]
  }
  set row_step [[[lindex [$block getRows] 0] getSite] getHeight]
  set rail_band [expr {round(0.3 * $micron)}]
  set removed 0
  dict for {pair edges} $pair_edges {
    lassign [lrange [lsort -integer $edges] 1 2] mouth_low mouth_high
    set mouth_west [dict get $mouth_wests $pair]
    set mouth_east [dict get $mouth_easts $pair]
    foreach net_name {VDD VSS} {
      foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
          if {![$box isVia] && [[$box getTechLayer] getName] in {Metal1 TopMetal1}} continue
          lassign [box_centre $box] x y
          if {$x < $mouth_west || $x > $mouth_east || $y <= $mouth_low || $y >= $mouth_high} continue
          set offset [expr {($y - [$core yMin]) % $row_step}]
          if {min($offset, $row_step - $offset) > $rail_band} continue
          odb::dbSBox_destroy $box
          incr removed
        }
      }
    }
  }
  return $removed
}

