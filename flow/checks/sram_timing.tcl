set check sram-timing
set started [clock milliseconds]
source flow/checks/common.tcl
source flow/checks/flat_design.tcl

# The timer leaves out the arcs from a register's asynchronous clear or preset
# to its output unless asked, and with them every path that a reset assertion
# launches through a register. They must be on before anything is timed.
set sta_preset_clear_arcs_enabled 1

set period [get_property [get_clocks clk_core] period]
puts [format "%s: clk_core period %.3f ns, clear and preset arcs on" $check $period]

# table srams
set macro RM_IHPSG13_1P_256x64_c2_bm_bist
set srams [get_cells -quiet -hierarchical -filter "ref_name == $macro"]
if {![llength $srams]} {
  puts "$check: FAIL, no $macro instance in $top_netlist"
  exit 1
}

# the clocked reset's source registers, by their names in the flat netlist
set sources {u_core_reset_sync.g_clocked.assert_second u_core_reset_sync.release_second}
foreach name $sources {
  set register [get_cells -quiet [list $name "$name\$*"]]
  if {[llength $register] != 1} {
    puts "$check: FAIL, [llength $register] registers named $name in $top_netlist, not one"
    exit 1
  }
  dict set outputs $name [get_pins -of_objects $register -filter "direction == output"]
}

proc slack {pin side} {
  set value [get_property $pin slack_$side]
  if {abs($value) > 1e20} {
    return -
  }
  return [format %.3f $value]
}

# every input pin but the clocks, with the library's checks and the constants
set clock_names {}
foreach port [get_lib_pins $macro/*] {
  if {[get_property $port is_clock]} {
    lappend clock_names [get_property $port name]
  }
}
if {![llength $clock_names]} {
  puts "$check: FAIL, the library gives $macro no clock pin"
  exit 1
}
set pins {}
set targets {}
foreach sram $srams {
  set clocks {}
  set inputs {}
  foreach pin [get_pins -of_objects $sram -filter "direction == input"] {
    if {[get_property $pin lib_pin_name] in $clock_names} {
      lappend clocks $pin
    } else {
      lappend inputs $pin
    }
  }
  foreach pin $inputs {
    set name [get_full_name $pin]
    if {[sta::pin_sim_logic_value $pin] in {0 1}} {
      dict set state $name constant
    } else {
      dict set state $name unchecked
      foreach clock $clocks {
        if {[llength [get_timing_edges -from $clock -to $pin]]} {
          dict set state $name checked
        }
      }
      lappend targets $pin
    }
    lappend pins $name
    dict set objects $name $pin
  }
}

foreach name $pins {
  dict set setup $name -
  dict set hold $name -
  dict set reset_setup $name -
  dict set reset_hold $name -
}
foreach pin $targets {
  set name [get_full_name $pin]
  dict set setup $name [slack $pin max]
  dict set hold $name [slack $pin min]
}

# Every path through a source register's output counts as the clocked
# reset's, those that start at its clock and those that rst_core_n starts
# through its own clear.
foreach source $sources {
  set reach {}
  foreach {kind side} {reset_setup max reset_hold min} {
    set paths [find_timing_paths -through [dict get $outputs $source] -to $targets -path_delay $side \
      -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
    set worst_slack ""
    foreach path $paths {
      set name [get_full_name [get_property $path endpoint]]
      set value [format %.3f [get_property $path slack]]
      dict set reach $name 1
      set known [dict get [set $kind] $name]
      if {$known eq "-" || $value < $known} {
        dict set $kind $name $value
      }
      if {$worst_slack eq "" || $value < $worst_slack} {
        set worst_slack $value
        set worst_pin $name
      }
    }
    set summary($kind) [expr {$worst_slack eq "" ? "no [string range $kind 6 end] path" : \
      "[string range $kind 6 end] $worst_slack ns at $worst_pin"}]
  }
  puts "$check: $mode $corner, through $source [dict size $reach] SRAM input pins, $summary(reset_setup), $summary(reset_hold)"
}

file mkdir $results/sram_timing
set report $results/sram_timing/$mode-$corner.rpt
report_checks -to $targets -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 3 > $report
report_checks -to $targets -path_delay min -group_path_count 3 -fields {slew cap fanout} -digits 3 >> $report
foreach source $sources {
  foreach side {max min} {
    report_checks -through [dict get $outputs $source] -to $targets -path_delay $side -group_path_count 2 \
      -fields {slew cap fanout} -digits 3 >> $report
  }
}

# open pins
set open {}
foreach name $pins {
  if {[dict get $state $name] eq "checked"} {
    if {[dict get $setup $name] eq "-" || [dict get $hold $name] eq "-"} {
      dict set state $name unconstrained
      lappend open $name
    } else {
      dict set state $name timed
    }
  }
}

# A pin that shift mode leaves without a check is timed again with the scan
# case analysis lifted. If that gives it both checks, the case analysis alone
# left it open, and it is marked so.
if {$mode eq "shift" && [llength $open]} {
  unset_case_analysis [get_ports -quiet {scan_en scan_mode}]
  foreach name $open {
    set pin [dict get $objects $name]
    if {[slack $pin max] ne "-" && [slack $pin min] ne "-"} {
      dict set state $name scan-held
    }
  }
}

# table and verdict
set counts [dict create timed 0 constant 0 unchecked 0 unconstrained 0 scan-held 0]
set late 0
set reached 0
set reset_late 0
set worst [dict create setup {} hold {} reset_setup {} reset_hold {}]
set table [open $results/sram_timing/$mode-$corner.tsv.new w]
foreach name $pins {
  dict incr counts [dict get $state $name]
  set row [list $mode $corner [format %.3f $period] $name [dict get $state $name]]
  foreach kind {setup hold reset_setup reset_hold} {
    set value [dict get [set $kind] $name]
    lappend row $value
    if {$value eq "-"} continue
    lassign [dict get $worst $kind] known
    if {$known eq "" || $value < $known} {
      dict set worst $kind [list $value $name]
    }
  }
  lassign [lrange $row end-3 end] pin_setup pin_hold pin_reset_setup pin_reset_hold
  if {($pin_setup ne "-" && $pin_setup < 0) || ($pin_hold ne "-" && $pin_hold < 0)} {
    incr late
  }
  if {$pin_reset_setup ne "-" || $pin_reset_hold ne "-"} {
    incr reached
  }
  if {($pin_reset_setup ne "-" && $pin_reset_setup < 0) || ($pin_reset_hold ne "-" && $pin_reset_hold < 0)} {
    incr reset_late
  }
  puts $table [join $row \t]
}
close $table
file rename -force $results/sram_timing/$mode-$corner.tsv.new $results/sram_timing/$mode-$corner.tsv

proc worst_text {worst kind} {
  lassign [dict get $worst $kind] value name
  if {$value eq ""} {
    return "no $kind path"
  }
  return "[string map {reset_ {}} $kind] $value ns at $name"
}

set lines {}
lappend lines [format "%s: %s %s, %d SRAMs, %d input pins: %d timed, %d constant, %d without a check in the library, %d unconstrained, %d open only under the scan case analysis" \
  $check $mode $corner [llength $srams] [llength $pins] [dict get $counts timed] [dict get $counts constant] \
  [dict get $counts unchecked] [dict get $counts unconstrained] [dict get $counts scan-held]]
lappend lines "$check: $mode $corner, [worst_text $worst setup], [worst_text $worst hold]"
if {$reached} {
  lappend lines "$check: $mode $corner, the clocked reset's flops reach $reached SRAM input pins,\
    [worst_text $worst reset_setup], [worst_text $worst reset_hold]"
} else {
  lappend lines "$check: $mode $corner, the clocked reset's flops reach no SRAM input pin"
}

set faults {}
if {$late} {
  lappend faults "$late pins late"
}
if {$reset_late} {
  lappend faults "$reset_late of them through the clocked reset"
}
if {[dict get $counts unconstrained]} {
  lappend faults "[dict get $counts unconstrained] pins unconstrained"
}
if {[llength $faults]} {
  lappend lines "$check: $mode $corner FAIL, [join $faults {, }]"
} else {
  lappend lines "$check: $mode $corner PASS"
}

set channel [open $report a]
foreach line $lines {
  puts $line
  puts $channel $line
}
close $channel
puts [format "%s: %s %s session %.1f s" $check $mode $corner [expr {([clock milliseconds] - $started) / 1000.0}]]
