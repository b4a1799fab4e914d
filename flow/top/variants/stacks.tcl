# run geneva16-04: the mouths of run geneva16-02 without the rails' stacks
# inside the SRAM column from the power grid on
set sram_pin_halo 5.0
set pair_strip_rows 11
set logic_column_min 125.0
set mouth_rail_stacks none
