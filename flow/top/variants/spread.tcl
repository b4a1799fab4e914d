# run geneva16-06: the first layout at the goal with the routed repair's
# wire share
source flow/top/variants/first.tcl
set eco_wire_share 0.012
