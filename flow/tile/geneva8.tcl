# floorplan
# The top stands the four tiles in a row along its north edge, R0 and MY in
# turn, with their pins on the south edge facing the strip under them. The
# tile's width plus the channel is a whole number of half strap pitches, so
# that every second tile repeats the first one's straps. The rows follow
# from the utilization. FLOW_ARRANGEMENT names the other candidates that
# the floorplan record compares: row-wide, a row of wider tiles that fills
# the north edge, and column, the released single SRAM column.
set candidate row
if {[info exists ::env(FLOW_ARRANGEMENT)] && $::env(FLOW_ARRANGEMENT) ne ""} {
  set candidate $::env(FLOW_ARRANGEMENT)
}
unset core_size
if {$candidate in {row row-wide}} {
  set row_pitch_steps [expr {$candidate eq "row" ? 14 : 15}]
  set channel [expr {$candidate eq "row" ? 20.16 : 29.76}]
  set pin_edge south
  set pin_layer Metal4
  set pin_pitch 1.92
  set pin_group_gap 9.6
} else {
  set core_rows 149
}
