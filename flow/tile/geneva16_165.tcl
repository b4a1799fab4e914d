# the derivative's sizes, timed at the grade's period
source flow/tile/geneva16.tcl

# floorplan
# The top's die is release 1.3's and leaves the tile 1.5 um to grow, so the
# tile keeps the derivative's core, whatever its utilization then reads.
set core_size {621.60 563.22}

# routing
set groute_hooks {flow/tile/input_diodes.tcl}
