# run geneva16-03: the mouths of run geneva16-02 with each BIST write
# repeater beside the pins that it drives
set sram_pin_halo 5.0
set pair_strip_rows 11
set logic_column_min 125.0
set bist_repeater_place pins
