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

# The timing repairs of the routed design keep only the cells' own limits,
# so a level can take its limits, with their margin, once more on the
# extracted wires and route the nets that this changes.
if {$eco_limit_repair} {
  extract_parasitics -ext_model_file $rc_rules
  global_route -start_incremental
  repair_design -cap_margin $limit_margin -slew_margin $limit_margin

  # The tree builder can leave a small buffer on a heavy branch, whose slow
  # edge delays every register below it. Each such buffer takes the next
  # stronger size until its edge is fast enough.
  if {$eco_clock_slew ne ""} {
    foreach inst [get_cells clkbuf_*] {
      set name [get_full_name $inst]
      while {[regexp {^(sg13g2_buf_)(\d+)$} [get_property $inst ref_name] -> family size] && $size < 16 &&
             [get_property [get_pins $name/X] slew_max] > $eco_clock_slew} {
        replace_cell $inst $family[expr {2 * $size}]
        puts [format "eco: %s takes %s%d, slew %.3f ns" $name $family [expr {2 * $size}] \
          [get_property [get_pins $name/X] slew_max]]
      }
    }
  }
  detailed_placement
  global_route -end_incremental
  detailed_route -output_drc $reports/9_eco_drc.rpt -verbose 1
}

filler_placement $fill_cells
global_connect
check_placement

report_stage 9_eco
save_stage 9_eco
