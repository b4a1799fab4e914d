set check flat-timing
source flow/checks/common.tcl
source flow/checks/flat_design.tcl

# setup binds at the slow corner, hold at the fast one
set side [expr {$corner eq "slow" ? "max" : "min"}]
set kind [expr {$side eq "max" ? "setup" : "hold"}]

proc ends_from {sources side prefix} {
  set ends {}
  set paths [find_timing_paths -from $sources -path_delay $side -group_path_count 1000000 \
    -endpoint_path_count 1 -unique_paths_to_endpoint]
  foreach path $paths {
    set pin [get_property $path endpoint]
    if {[string first $prefix [get_full_name $pin]] == 0} {
      lappend ends [list $pin [get_property $path slack]]
    }
  }
  return $ends
}

set groups {}
foreach index {0 1 2 3} {
  set tile u_tile$index
  lappend groups advance $index [get_cells -quiet "u_feeder.tile_advance\\\[$index\\\]*"] $tile/
  lappend groups strobe $index [get_cells -quiet "u_feeder.tile_strobe\\\[$index\\\]*"] $tile/
  lappend groups sample $index [get_cells -quiet u_feeder.stage6_*] $tile/u_mixer.sample_
  lappend groups mixer $index [concat [get_cells -quiet $tile/u_mixer.tone_sum_*] \
    [get_cells -quiet $tile/u_mixer.sample_*_s7*]] $tile/u_mixer.product_
}

file mkdir $results/flat_timing
set table [open $results/flat_timing/$mode-$corner.tsv w]
set failed 0
puts [format "%-8s %4s %7s %9s %9s  %s" group tile gates registers "$kind ns" "worst end"]
foreach {group index sources prefix} $groups {
  if {![llength $sources]} {
    puts "$check: FAIL, no source register for $group of u_tile$index"
    set failed 1
    continue
  }
  set gates 0
  set registers 0
  set worst ""
  set worst_pin "-"
  foreach end [ends_from $sources $side $prefix] {
    lassign $end pin slack
    if {[get_property [pin_instance $pin] is_clock_gate]} {
      incr gates
    } else {
      incr registers
    }
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
      set worst_pin [get_full_name $pin]
    }
  }
  if {$worst eq ""} {
    # scan_en holds the scan muxes in shift mode, which may leave a group without paths
    if {$mode eq "func"} {
      puts "$check: FAIL, no path from the $group sources into u_tile$index"
      set failed 1
    }
    set worst -
  } else {
    set worst [format %.3f $worst]
  }
  puts [format "%-8s %4d %7d %9d %9s  %s" $group $index $gates $registers $worst $worst_pin]
  puts $table [join [list $mode $corner $kind $group $index $gates $registers $worst $worst_pin] \t]
}
close $table

report_checks -path_delay $side -from [concat {*}[lmap {group index sources prefix} $groups { set sources }]] \
  -group_path_count 4 -fields {slew cap fanout} -digits 3 > $results/flat_timing/$mode-$corner.rpt
exit $failed
