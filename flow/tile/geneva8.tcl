# floorplan
# The top stands the four tiles in a row along its north edge, R0 and MY in
# turn, with their pins on the south edge facing the strip under them. The
# tile's width plus the channel is a whole number of half strap pitches, so
# that every second tile repeats the first one's straps. The rows follow
# from the utilization. FLOW_ARRANGEMENT=column builds the tile for the
# released single SRAM column instead, which the floorplan record compares.
set arrangement row
if {[info exists ::env(FLOW_ARRANGEMENT)] && $::env(FLOW_ARRANGEMENT) ne ""} {
  set arrangement $::env(FLOW_ARRANGEMENT)
}
unset core_size
if {$arrangement eq "row"} {
  set row_pitch_steps 14
  set channel 20.16
  set pin_edge south
  set pin_layer Metal4
  set pin_pitch 1.92
  set pin_group_gap 9.6
} else {
  set core_rows 149
}
