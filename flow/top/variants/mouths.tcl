# run geneva16-02: pair mouths of 51.58 um, from pin-side halos of 5 um and
# strips of 11 rows, in a core of 309 rows
set sram_pin_halo 5.0
set pair_strip_rows 11
set logic_column_min 125.0
