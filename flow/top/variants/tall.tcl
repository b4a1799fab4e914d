# run top-08: the BIST port in the east strip, beside the taller tile
set east_strip 150.0
set logic_column_min 100.0
set bist_write_side east
set bist_return_side east
set layer_adjustment {Metal2 0.3 Metal3 0.15 Metal4 0.2 Metal5 0.1}
