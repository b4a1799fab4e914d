# worst setup path of each class of the level's paths, with its count of
# failing endpoints; a class is a pair of start and end patterns
foreach {name starts ends} $path_classes {
  set from [expr {$starts eq "*" ? {} : [list -from [concat [get_cells -quiet $starts] [get_ports -quiet $starts]]]}]
  set to [expr {$ends eq "*" ? {} : [list -to [get_pins $ends]]}]
  if {$starts ne "*" && ![llength [concat [get_cells -quiet $starts] [get_ports -quiet $starts]]]} {
    error "path classes: $name starts nowhere ($starts)"
  }
  if {$ends ne "*" && ![llength [get_pins $ends]]} {
    error "path classes: $name ends nowhere ($ends)"
  }
  set paths [find_timing_paths {*}$from {*}$to -path_delay max -group_path_count 10000 -endpoint_path_count 1]
  if {![llength $paths]} {
    error "path classes: no timed path in $name"
  }
  set worst [lindex $paths 0]
  set failing [llength [lsearch -all [lmap path $paths { expr {[get_property $path slack] < 0} }] 1]]
  puts [format "path class: %s %s %s, %s, worst %+.3f ns at %s from %s, %d failing endpoints" $stage $mode $corner $name \
    [get_property $worst slack] [get_full_name [get_property $worst endpoint]] \
    [get_full_name [get_property $worst startpoint]] $failing]
}
