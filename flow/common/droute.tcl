source flow/common/setup.tcl
set ::clock_tree_built 1
load_stage 7_groute

set_routing_layers -signal $signal_layers -clock $signal_layers

# Fill goes in ahead of the router, which then sees it. Decap cells are left
# out, since they break the kit's rule M1.b.
filler_placement $fill_cells
check_placement

detailed_route -output_drc $reports/8_droute_drc.rpt -verbose 1

# Long runs on one layer can break the antenna rule only once they are
# routed in detail, so such a level repairs them and routes again, a few
# rounds at most.
for {set round 0} {$round < $droute_antenna_rounds && [check_antennas]} {incr round} {
  repair_antennas $antenna_diode -ratio_margin 10
  detailed_route -output_drc $reports/8_droute_drc.rpt -verbose 1
}

# Nets that the router leaves shorted or too close are routed again from new
# global routes, a few rounds at most.
for {set round 0} {$round < $droute_repair_rounds} {incr round} {
  set channel [open $reports/8_droute_drc.rpt]
  set names [lsort -unique [regexp -all -inline {net:\S+} [read $channel]]]
  close $channel
  if {$names eq {}} break
  global_route -start_incremental
  foreach name $names {
    set net [[ord::get_db_block] findNet [string range $name 4 end]]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $reports/8_droute_drc.rpt -verbose 1
}

save_stage 8_droute
