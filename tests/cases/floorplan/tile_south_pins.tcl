source flow/tile/settings.tcl
set pin_edge south
