# the 20-target block's own settings

# clock tree
# Each pair's SRAM clock pins hang on one buffer fed from its capture gate's
# clock, as in the derivative, since with the SRAMs on the tree's leaves the
# read of pair 1 into pair_data[62] missed by 0.046 ns at the slow corner.
set sram_clock_tap capture_gate

# routing
# The tile of releases 1.0 to 1.2 has no diodes at its inputs, and the top's
# nets into its load inputs broke the antenna rule at sign-off once the top
# was laid out again (ratios 300.75 on Metal3 and 221.01 on Metal4).
set groute_hooks {flow/top/tile_input_diodes.tcl}

# The router left one Metal5 short beside the tiles' pins in the top with the
# DAC range once the diodes stood there, so the level routes such nets again.
set droute_repair_rounds 2

# repair on the routed design
# The write data nets to the eight SRAMs missed by 0.034 ns at the slow
# corner's wire capacitance while the nominal extraction met with 0.305 ns to
# spare, and a capture pipe net of 610.7 fF stood behind a sg13g2_buf_2 whose
# limit is 600 fF.
set eco_wire_share 0.012
set eco_limit_repair 1
