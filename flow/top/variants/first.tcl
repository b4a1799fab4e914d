# run geneva16-05: the first layout at the goal, before the routed repair's
# wire share and the kept trunks of run geneva16-06
set bist_trunk_kept 0
set eco_wire_share 0.0
