source flow/common/setup.tcl
load_stage 4_pdn

set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $signal_layers
adjust_routing_layers

# a level may hold every port behind a buffer of its own, which later repairs keep
if {$keep_port_buffers} {
  protect_port_buffers
}

foreach hook $place_hooks {
  source $hook
}

global_placement -timing_driven -routability_driven -density $place_density

# scan chains by location
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]

proc clock_port {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set ports [$net getBTerms]
    if {[llength $ports]} {
      return [[lindex $ports 0] getName]
    }
    set upstream "NULL"
    foreach candidate [$net getITerms] {
      if {![$candidate isOutputSignal]} continue
      foreach pin {CLK A} {
        set input [[$candidate getInst] findITerm $pin]
        if {$input ne "NULL"} {
          set upstream [$input getNet]
          break
        }
      }
    }
    set net $upstream
  }
  return ""
}

set domains {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} continue
  dict lappend domains [clock_port [$inst findITerm CLK]] $inst
}

set chain_file [open $reports/scan_chains.txt w]
foreach {clock chains} $scan_chains {
  if {![dict exists $domains $clock]} {
    error "scan: no scan flop is clocked from $clock"
  }
  set flops [lsort -integer -index 2 [lmap inst [dict get $domains $clock] { list $inst {*}[$inst getLocation] }]]
  set domains [dict remove $domains $clock]
  set count [llength $flops]
  set length [expr {int(ceil(double($count) / [llength $chains]))}]
  if {$length > $scan_max_length} {
    error "scan: $count flops on $clock make chains of $length, over $scan_max_length"
  }

  # Each chain takes a band of rows and runs through it in an even number of
  # strips, west to east and back, so that it starts and ends on the west side.
  set first 0
  foreach chain $chains {
    set band [lrange $flops $first [expr {$first + $length - 1}]]
    incr first $length
    set strips [expr {max(2, 2 * int(round(([lindex $band end 2] - [lindex $band 0 2]) / $micron / 60.0)))}]
    set strip_length [expr {int(ceil(double([llength $band]) / $strips))}]
    set order {}
    for {set strip 0} {$strip < $strips} {incr strip} {
      set part [lrange $band [expr {$strip * $strip_length}] [expr {($strip + 1) * $strip_length - 1}]]
      set part [lsort -integer -index 1 $part]
      if {$strip % 2} {
        set part [lreverse $part]
      }
      lappend order {*}[lmap entry $part { lindex $entry 0 }]
    }

    # the chain's end goes to a port, which a synchronizer's first stage must not drive
    for {set k [expr {[llength $order] - 1}]} {$k > 0} {incr k -1} {
      set first_stage 0
      foreach pattern $synchronizer_first_stages {
        if {[string match $pattern [[lindex $order $k] getName]]} {
          set first_stage 1
        }
      }
      if {!$first_stage} break
    }
    set order [concat [lreplace $order $k $k] [list [lindex $order $k]]]

    set scan_in [$block findBTerm "$scan_in_port\[$chain\]"]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "$scan_in_port\[$chain\]"]
      $scan_in connect $net
    }
    foreach inst $order {
      [$inst findITerm SCD] connect $net
      set output [$inst findITerm Q]
      set net [$output getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan"]
        $output connect $net
      }
    }

    # the port's tie from synthesis gives way to the last flop
    set scan_out [$block findBTerm "$scan_out_port\[$chain\]"]
    set old [$scan_out getNet]
    if {$old ne "NULL"} {
      $scan_out disconnect
      foreach iterm [$old getITerms] {
        set tie [$iterm getInst]
        $iterm disconnect
        if {[string match sg13g2_tie* [[$tie getMaster] getName]]} {
          odb::dbInst_destroy $tie
        }
      }
      odb::dbNet_destroy $old
    }
    $scan_out connect $net
    puts $chain_file "$chain $clock [llength $order] [lmap inst $order { $inst getName }]"
    puts "scan: chain $chain on $clock, [llength $order] flops from [[lindex $order 0] getName] to [[lindex $order end] getName]"
  }
}
close $chain_file
if {[dict size $domains]} {
  error "scan: no chain for the flops of [dict keys $domains]"
}

source flow/common/spares.tcl

# repair and legalize
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design
detailed_placement
check_placement

report_stage 5_place
save_stage 5_place
write_def $results/5_place.def
