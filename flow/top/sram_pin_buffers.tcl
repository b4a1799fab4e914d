# buffers at slow SRAM inputs
# The SRAM inputs allow about 0.6 ns of slew at the slow corner, less than
# any cell, and a gate of the pair in front of a pin passes on the slew of
# the broadcast behind it, which the repairs leave within the cells' own
# limits. Each SRAM input whose slew the placement estimates above
# sram_pin_slew gets a buffer of its own at the pin.
estimate_parasitics -placement
set block [ord::get_db_block]
set buffers 0
foreach pin [get_pins -of_objects [get_cells -filter "ref_name == $sram_master"] -filter "direction == input"] {
  if {[get_property $pin is_clock] || [get_property $pin slew_max] <= $sram_pin_slew} continue
  set iterm [sta::sta_to_db_pin $pin]
  lassign [$iterm getAvgXY] found x y
  set buffer [buffer_loads $sram_pin_buffer $pin sram_input_$buffers]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr buffers
}
detailed_placement
check_placement
puts "sram pin buffers: $buffers SRAM inputs over $sram_pin_slew ns of slew have a buffer at the pin"
