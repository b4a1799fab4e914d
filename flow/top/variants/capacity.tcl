# run geneva16-04: as trunks-stacks.tcl, with the rails' stacks in the pair
# mouths taken out after placement, for the router alone
set sram_pin_halo 5.0
set pair_strip_rows 11
set logic_column_min 125.0
set bist_repeater_place pins
set bist_trunk_fenced 1
set bist_write_span {0.0 0.3}
set groute_hooks {flow/top/mouth_capacity.tcl}
set groute_layer_adjustment {}
