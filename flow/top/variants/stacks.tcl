# run geneva16-04: the rails' stacks inside the SRAM column taken out with
# the power grid
source flow/top/variants/mouths.tcl
set mouth_rail_stacks none
