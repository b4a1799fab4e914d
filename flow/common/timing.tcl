source flow/common/setup.tcl
set stage $::env(STAGE)
set mode $::env(MODE)
set corner $::env(CORNER)

# one mode and one corner in this session, with the mode's own constraints
read_libraries $corner
read_db $results/$stage.odb
set ::clock_tree_built [expr {$stage ni {2_floorplan 3_scan 4_pdn 5_place}}]
read_sdc [string map [list .func. .$mode.] $sdc]
set_kit_rc

# The routed layout is timed from its extraction, with the capacitance spread
# of the corner as the sign-off reads it. Earlier stages take the estimates of
# their own wires.
if {$stage eq "final"} {
  set spread [dict get {slow 1.12 typical 1.0 fast 0.88} $corner]
  set channel [open $results/final.spef]
  set parasitics [read $channel]
  close $channel
  set spef $results/timing_$corner.spef
  set channel [open $spef w]
  puts -nonewline $channel [string map [list "*C_UNIT 1 PF" "*C_UNIT $spread PF"] $parasitics]
  close $channel
  read_spef $spef
} elseif {$stage in {7_groute 8_droute}} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

set file $reports/${stage}_${mode}_$corner.rpt
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end > $file
report_checks -path_delay max -fields {slew cap fanout} -digits 3 >> $file
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end >> $file
report_checks -path_delay min -digits 3 >> $file
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
puts [format "timing: %s %s %s setup wns %.3f tns %.3f, hold wns %.3f tns %.3f" $stage $mode $corner \
  [worst_slack -max] [total_negative_slack -max] [worst_slack -min] [total_negative_slack -min]]

# a report of the level's own on the same session
if {[info exists ::env(TIMING_REPORT)] && $::env(TIMING_REPORT) ne ""} {
  source $::env(TIMING_REPORT)
}
