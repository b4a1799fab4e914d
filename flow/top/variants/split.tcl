# run top-09: the first outline of the split BIST port, with wider margins, logic column and east strip
set core_margin {18.9 18.9 19.2 19.2}
set east_strip 100.0
set logic_column_min 150.0
set pair_strip_rows 14
set layer_adjustment {Metal2 0.3 Metal3 0.05 Metal4 0.2 Metal5 0.05}
