# floorplan
# A core of 309 rows meets the outline goal at 2:1. The SRAM column fits it
# with mouths of 51.58 um, from pin-side halos of 5 um and strips of 11 rows,
# and the logic column keeps 126.5 um.
set sram_pin_halo 5.0
set pair_strip_rows 11
set logic_column_min 125.0

# placement
# Each BIST write repeater stands at the pins that it drives, so that only
# its trunk runs along the strip, and the write registers and their trunk
# buffers stand together beside the BIST pins in the south of the east strip.
set bist_repeater_place pins
set bist_trunk_fenced 1
set bist_trunk_kept 1
set bist_write_span {0.0 0.3}

# clock tree
set sram_clock_tap capture_gate

# routing
set groute_hooks {flow/top/mouth_capacity.tcl}

# repair on the routed design
# the long nets across the SRAM column missed by 0.27 ns at the slow corner's
# wire capacitance while the nominal extraction met with 0.16 ns to spare
set eco_wire_share 0.012
