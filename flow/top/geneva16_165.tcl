# the derivative's settings, timed at the grade's period
source flow/top/geneva16.tcl

# clock tree
# The SRAM read takes 5.46 ns from the clock at the slow corner and the SRAM
# inputs keep more than 0.5 ns of setup, so the SRAM clocks are tapped one
# level further up the tree than the derivative's, about 0.2 ns earlier.
set sram_clock_tap_levels 1

# routing
# 60% of the SRAM inputs' slew limit, which the routed layout of run
# geneva16_165-02 exceeded at 0.676 ns on a pin whose placement estimate had
# been 0.5 ns
set groute_hooks {flow/top/mouth_capacity.tcl flow/top/sram_pin_buffers.tcl}
set sram_pin_slew 0.35
set sram_pin_buffer sg13g2_buf_2

# The repairs left sg13g2_buf_1 and sg13g2_inv_1 cells on nets of over
# 200 fF, whose edges of 1.5 ns read slower at the sign-off than in the flow.
# The routed repair ended at -0.082 ns, and the sign-off read a read address
# into the SRAMs at -0.499 ns. The grade's nets are held to 0.8 ns, a third
# of the library's limit, in the flow alone.
set data_slew_limit 0.8

# repair on the routed design
# the timing repairs left a scan net of 268 fF behind a sg13g2_buf_1, whose
# limit of 300 fF it passed at the slow corner's spread
set eco_limit_repair 1

# The tree's third level left a sg13g2_buf_2 on 208 fF with a 0.66 ns edge,
# which made u_tile1's strobe register late by 0.4 ns and its flat setup
# -0.016 ns. The routed repair gives such clock buffers a stronger size.
set eco_clock_slew 0.4
