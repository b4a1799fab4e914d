# worst SRAM read of each pair into its read register, with the late clock
# at the SRAM and the early one at the register, as setup takes them
foreach pair {0 1 2 3} {
  set srams [get_cells "g_pair\\\[$pair\\\].u_table_pair.g_bank*.u_sram.u_macro"]
  set registers [get_cells "g_pair\\\[$pair\\\].u_table_pair.pair_data*"]
  if {![llength $srams] || ![llength $registers]} {
    error "sram reads: pair $pair has no SRAMs or read registers"
  }
  set path [lindex [find_timing_paths -from $srams -to $registers -path_delay max -group_path_count 1] 0]
  if {$path eq ""} {
    error "sram reads: no timed path from pair $pair's SRAMs to its read register"
  }
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set launch [get_pins -of_objects [get_cells -of_objects $start] -filter "name == A_CLK"]
  set capture [get_pins -of_objects [get_cells -of_objects $end] -filter "direction == input && is_clock"]
  puts [format "sram reads: %s %s pair %d, slack %+.3f ns, %s clocked at %.3f ns, %s at %.3f ns" $mode $corner $pair \
    [get_property $path slack] [get_full_name $launch] [get_property $launch arrival_max_rise] \
    [get_full_name $capture] [get_property $capture arrival_min_rise]]
}

# worst paths into the SRAM pins, whose capture clock the tap moves
foreach pair {0 1 2 3} {
  set srams [get_cells "g_pair\\\[$pair\\\].u_table_pair.g_bank*.u_sram.u_macro"]
  foreach {kind delay} {setup max hold min} {
    set path [lindex [find_timing_paths -to $srams -path_delay $delay -group_path_count 1] 0]
    if {$path eq ""} {
      error "sram reads: no timed path into pair $pair's SRAMs"
    }
    puts [format "sram inputs: %s %s pair %d, %s slack %+.3f ns at %s" $mode $corner $pair $kind \
      [get_property $path slack] [get_full_name [get_property $path endpoint]]]
  }
}
