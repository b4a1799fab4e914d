# run geneva16-04: as trunks-stacks.tcl, without the rails' stacks inside
# the SRAM column from the power grid on
set sram_pin_halo 5.0
set pair_strip_rows 11
set logic_column_min 125.0
set mouth_rail_stacks none
set bist_repeater_place pins
set bist_trunk_fenced 1
set bist_write_span {0.0 0.3}
