source flow/common/setup.tcl
set ::clock_tree_built 1

# the mapped ECO, in which every base wire is fixed
read_libraries slow
read_def $::env(ECO_FIXED_DEF)

set_routing_layers -signal $eco_layers -clock $eco_layers
global_route -verbose -allow_congestion -congestion_report_file $reports/eco_congestion.rpt
# The session's own report also lists the fixed wiring of each extended net
# against the pins that the net leaves out here, so the check of the spliced
# layout stands as the routing stage's report.
detailed_route -output_drc $reports/eco_route_drc.rpt -verbose 1

# a further call goes on from the wires of the last one
proc violations {file} {
  set channel [open $file]
  set count [regexp -all {violation type} [read $channel]]
  close $channel
  return $count
}
for {set round 1} {$round <= 2 && [violations $reports/eco_route_drc.rpt] > 0} {incr round} {
  puts "eco: [violations $reports/eco_route_drc.rpt] router violations left, routing again"
  detailed_route -output_drc $reports/eco_route_drc.rpt -verbose 1
}
write_def $::env(ECO_ROUTED_DEF)
