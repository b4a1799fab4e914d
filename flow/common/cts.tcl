source flow/common/setup.tcl
load_stage 5_place

set_dont_use $dont_use

# The kit's fanout limit of 8 binds the tree too, so clusters stay at 8 sinks.
# A level may bound the upper levels of its trees as well.
if {$cts_max_fanout} {
  set_max_fanout $cts_max_fanout [current_design]
}
build_clock_trees $cts_cluster_size $cts_cluster_diameter $cts_max_skew

# the SDC again, so that port budgets follow the built tree
set ::clock_tree_built 1
read_constraints

# branches of the level's own, such as those to hardened blocks
if {[file exists flow/$level/clock.tcl]} {
  source flow/$level/clock.tcl
}

estimate_parasitics -placement
repair_design
repair_timing -setup -hold -setup_margin $setup_margin -hold_margin $hold_margin
detailed_placement
check_placement

report_clock_skew > $reports/6_cts_skew.rpt
report_clock_latency > $reports/6_cts_latency.rpt
report_stage 6_cts
save_stage 6_cts
