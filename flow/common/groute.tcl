source flow/common/setup.tcl
set ::clock_tree_built 1
load_stage 6_cts

set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $signal_layers
adjust_routing_layers
foreach hook $groute_hooks {
  source $hook
}

global_route -verbose -congestion_report_file $reports/7_groute_congestion.rpt

# antennas on the global routes
repair_antennas $antenna_diode -ratio_margin 10

# timing on the global routes
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -cap_margin $limit_margin -slew_margin $limit_margin
repair_timing -setup -hold -setup_margin $setup_margin -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $reports/7_groute_congestion_final.rpt
check_placement

estimate_parasitics -global_routing
report_stage 7_groute
save_stage 7_groute
