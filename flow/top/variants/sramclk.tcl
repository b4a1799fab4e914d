# run geneva16-05: the SRAM clock taps with the whole second global route
source flow/top/variants/again.tcl
set sram_clock_tap capture_gate
