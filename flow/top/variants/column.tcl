# run top-06: one SRAM column with its mouths sized, BIST return path in the logic column
set east_strip 60.48
set logic_column_min 140.0
set bist_write_side none
set bist_return_side west
set bist_pin_span 420.0
set layer_adjustment {Metal2 0.3 Metal3 0.15 Metal4 0.2 Metal5 0.1}
