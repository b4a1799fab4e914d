# run geneva16-02: the first pass's top with pair mouths of 51.58 um, from
# pin-side halos of 5 um and strips of 11 rows, in a core of 309 rows
set sram_pin_halo 5.0
set pair_strip_rows 11
set logic_column_min 125.0
set bist_repeater_place block
set bist_trunk_fenced 0
set bist_trunk_kept 0
set bist_write_span {0.0 1.0}
set sram_clock_tap leaves
set groute_hooks {}
set eco_wire_share 0.0
