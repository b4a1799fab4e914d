source flow/common/setup.tcl
set ::clock_tree_built 1

# one level at one corner, with the sign-off's parasitics
set corner $::env(PATHS_CORNER)
read_libraries $corner
read_def $::env(PATHS_DEF)
read_constraints
read_spef $::env(PATHS_SPEF)

# worst slack through each tapped net's driver, at the base and the ECO alike
set channel [open $::env(PATHS_NETS)]
foreach line [split [read $channel] \n] {
  set name [lindex $line 0]
  if {$name eq "" || [get_nets -quiet $name] eq ""} continue
  foreach pin [get_pins -of_objects [get_nets $name]] {
    if {[get_property $pin direction] eq "output"} {
      puts [format "paths: net %-14s setup %+.3f hold %+.3f" $name [get_property $pin slack_max] [get_property $pin slack_min]]
    }
  }
}
close $channel

# the new registers' inputs, where the ECO has them
foreach name [split $::env(PATHS_REGISTERS)] {
  foreach pin_name {D SCD} {
    set pin [get_pins -quiet $name/$pin_name]
    if {$pin ne ""} {
      puts [format "paths: pin %-24s setup %+.3f hold %+.3f" $name/$pin_name [get_property $pin slack_max] [get_property $pin slack_min]]
    }
  }
}
