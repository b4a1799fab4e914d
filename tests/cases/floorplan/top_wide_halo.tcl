source flow/top/settings.tcl
set sram_pin_halo 20.0
