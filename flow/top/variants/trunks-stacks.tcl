# run geneva16-03: the BIST write registers and their trunk buffers fenced
# in the south of the east strip beside their pins
source flow/top/variants/pins.tcl
set bist_trunk_fenced 1
set bist_write_span {0.0 0.3}
