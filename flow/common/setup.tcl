source tools/layout.tcl

set level $::env(FLOW_LEVEL)
set results $::env(FLOW_RESULTS)
set reports $results/reports
file mkdir $reports

# kit views, as the sign-off reads them
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set tech_lef $platform/lef/sg13g2_tech.lef
set cell_lef $platform/lef/sg13g2_stdcell.lef
set liberty(slow) $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set liberty(typical) $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
set liberty(fast) $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
set rc_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

# flops of the kit and their mux-D scan versions
set scan_flop_map {
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

set block_lefs {}
set block_liberty(slow) {}
set block_liberty(typical) {}
set block_liberty(fast) {}
set setup_margin 0.0
set cts_max_fanout 0
set keep_port_buffers 0
set limit_margin 0
set data_slew_limit {}
set routed_stage 8_droute
set place_hooks {}

# spare cells: one module's mix, and its ties
set spare_cells {
  sg13g2_nand2_1 4
  sg13g2_nor2_1 4
  sg13g2_inv_1 2
  sg13g2_a21oi_1 2
  sg13g2_o21ai_1 2
  sg13g2_xor2_1 1
  sg13g2_mux2_1 1
  sg13g2_buf_2 1
  sg13g2_buf_4 1
  sg13g2_sdfrbpq_1 1
}
set spare_tie_cell sg13g2_tielo
set spare_tie_pin L_LO
set spare_tie_fanout 8
set spare_clock_port clk_core
set spare_pitch 110.0
set spare_reach 100.0
set spare_wanted 2
set spare_sample_step 10.0
set spare_row_width 25.0

source flow/$level/settings.tcl

proc read_libraries {{corners {slow fast}}} {
  read_lef $::tech_lef
  read_lef $::cell_lef
  foreach lef $::block_lefs {
    read_lef $lef
  }
  if {[llength $corners] > 1} {
    define_corners {*}$corners
    foreach corner $corners {
      foreach file [concat $::liberty($corner) $::block_liberty($corner)] {
        read_liberty -corner $corner $file
      }
    }
  } else {
    foreach file [concat $::liberty($corners) $::block_liberty($corners)] {
      read_liberty $file
    }
  }
}

# The flow times scan_en free so that shift paths get hold repair and scan_en
# gets a buffer tree; the modes' own constraints hold it constant. Its setup
# belongs to shift mode, whose 50 ns period leaves it tens of nanoseconds, so
# the repairs leave setup from it out rather than chase the functional clock.
proc read_constraints {} {
  read_sdc $::sdc
  unset_case_analysis [get_ports $::scan_enable_port]
  set_false_path -setup -from [get_ports $::scan_enable_port]
  if {$::data_slew_limit ne ""} {
    set_max_transition $::data_slew_limit [current_design]
  }
  set_kit_rc
}

# The platform's RC script sets every via to a tenth of the resistance per cut
# that the kit's technology LEF states, and the database keeps that value, so
# estimates and extraction read vias ten times too light (a load-word net of
# the top 649 ohm against the sign-off's 1831). The LEF's values are set again.
proc set_kit_rc {} {
  source $::platform/setRC.tcl
  use_extraction_rules $::rc_rules
  set channel [open $::tech_lef]
  set text [read $channel]
  close $channel
  set layer ""
  foreach line [split $text \n] {
    if {[regexp {^LAYER (\S+)$} $line -> name]} {
      set layer $name
    } elseif {[regexp {^END (\S+)$} $line]} {
      set layer ""
    } elseif {$layer ne "" && [regexp {^\s+RESISTANCE ([0-9.]+) ;} $line -> ohms]} {
      set tech_layer [[ord::get_db_tech] findLayer $layer]
      if {[$tech_layer getType] eq "CUT"} {
        $tech_layer setResistance $ohms
      }
    }
  }
}

proc load_stage {name} {
  read_libraries
  read_db $::results/$name.odb
  read_constraints
}

proc save_stage {name} {
  write_db $::results/$name.odb
}

proc report_stage {name} {
  set file $::reports/$name.rpt
  report_checks -path_delay max -fields {slew cap fanout} -digits 3 > $file
  report_checks -path_delay min -digits 3 >> $file
  report_tns -digits 3 >> $file
  report_wns -digits 3 >> $file
  report_worst_slack -max -digits 3 >> $file
  report_worst_slack -min -digits 3 >> $file
  report_design_area >> $file
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
  set cells 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match sg13g2_fill* [[$inst getMaster] getName]]} {
      incr cells
    }
  }
  puts [format "%s: cells %d, setup wns %.3f tns %.3f, hold wns %.3f tns %.3f" $name $cells \
    [worst_slack -max] [total_negative_slack -max] [worst_slack -min] [total_negative_slack -min]]
}

# one value derates every signal layer alike, pairs of layer and value each layer on its own
proc adjust_routing_layers {} {
  if {[llength $::layer_adjustment] == 1} {
    set_global_routing_layer_adjustment $::signal_layers $::layer_adjustment
    return
  }
  foreach {layer value} $::layer_adjustment {
    set_global_routing_layer_adjustment $layer $value
  }
}

# the kit's tracks miss the cells' grid, so Metal1 to Metal5 follow the sites and rows
proc make_kit_tracks {} {
  foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
  }
  make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
  make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
}
