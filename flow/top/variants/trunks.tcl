# run geneva16-04: the BIST write trees of run geneva16-03 without the rails'
# stacks inside the SRAM column from the power grid on
source flow/top/variants/trunks-stacks.tcl
set mouth_rail_stacks none
