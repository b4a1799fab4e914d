source flow/top/settings.tcl
set tile_order {0 1 2 3}
