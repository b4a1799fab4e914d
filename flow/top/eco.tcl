source flow/common/setup.tcl
set ::clock_tree_built 1
load_stage 8_droute

set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $signal_layers

# Setup, hold and limits on the extracted wires of the routed design. The
# extraction is nominal, while the slow corner reads 12% more capacitance and
# the fast corner reads hold some 0.03 ns worse, so the repair keeps margins
# past both. Every net is extracted exactly, since a quick estimate left a
# long load-word net 1% over its capacitance limit at the slow corner.
remove_fillers
set eco_args {}
if {$eco_wire_share > 0.0} {
  lappend eco_args -fill_share $eco_wire_share
}
repair_routed_timing -setup_margin $eco_setup_margin -hold_margin $eco_hold_margin \
  -design_args [list -cap_margin $limit_margin -slew_margin $limit_margin] \
  -extract_args [list -ext_model_file $rc_rules -exact] {*}$eco_args

filler_placement $fill_cells
global_connect
check_placement

report_stage 9_eco
save_stage 9_eco
