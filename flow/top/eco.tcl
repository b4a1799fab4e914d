source flow/common/setup.tcl
set ::clock_tree_built 1
load_stage 8_droute

set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $signal_layers

# The extraction is nominal, while the slow corner reads 12% more
# capacitance and the fast corner reads hold some 0.03 ns worse, so the
# repair keeps margins past both.
remove_fillers
repair_routed_design $eco_setup_margin $eco_hold_margin $limit_margin $rc_rules $eco_wire_share

filler_placement $fill_cells
global_connect
check_placement

report_stage 9_eco
save_stage 9_eco
