# run geneva16-03: as pins.tcl, with the BIST write registers and their
# trunk buffers fenced in the south of the east strip beside their pins
set sram_pin_halo 5.0
set pair_strip_rows 11
set logic_column_min 125.0
set mouth_rail_stacks all
set bist_repeater_place pins
set bist_trunk_fenced 1
set bist_write_span {0.0 0.3}
