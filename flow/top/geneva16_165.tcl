# the derivative's settings, timed at the grade's period
source flow/top/geneva16.tcl

# clock tree
# The SRAM read takes 5.46 ns from the clock at the slow corner and the SRAM
# inputs keep more than 0.5 ns of setup, so the SRAM clocks are tapped one
# level further up the tree than the derivative's, about 0.2 ns earlier.
set sram_clock_tap_levels 1
