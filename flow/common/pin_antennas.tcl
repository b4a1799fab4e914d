# A pin of a hardened block can state an area on several layers, each entry
# counting what that layer and those below it reach, and the checker takes one
# entry for each layer that it checks. The entries are therefore not added, and
# the largest is the pin's whole area.
proc pin_area {entries} {
  set area 0.0
  foreach entry $entries {
    set area [expr {max($area, [lindex $entry 0])}]
  }
  return $area
}

# layers on which a net's routed wire has at least one segment
proc wire_segment_layers {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set layers {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set points 0
  while 1 {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} break
    if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
                  $odb::dbWireDecoder_VWIRE $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]} {
      set points 0
    } elseif {$op in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
      incr points
      if {$points >= 2} {
        lappend layers [[$decoder getLayer] getName]
      }
    }
  }
  return [lsort -unique $layers]
}

# antenna statements of each pin of an abstract
proc abstract_pins {text} {
  set pins {}
  set name ""
  foreach line [split $text \n] {
    if {[regexp {^  PIN (\S+)$} $line -> name]} {
      dict set pins $name {gate {} diff {} partial {} layers {}}
      set in_port 0
      continue
    }
    if {$name eq ""} continue
    if {$line eq "  END $name"} {
      set name ""
    } elseif {[regexp {^\s+ANTENNAGATEAREA (\S+)} $line -> value]} {
      dict with pins $name { lappend gate [list $value] }
    } elseif {[regexp {^\s+ANTENNADIFFAREA (\S+)} $line -> value]} {
      dict with pins $name { lappend diff [list $value] }
    } elseif {[regexp {^\s+ANTENNAPARTIALMETALAREA \S+ LAYER (\S+) ;} $line -> layer]} {
      dict with pins $name { lappend partial $layer }
    } elseif {[regexp {^\s+PORT$} $line]} {
      set in_port 1
    } elseif {$in_port && [regexp {^\s+LAYER (\S+) ;} $line -> layer]} {
      dict with pins $name { lappend layers $layer }
    }
  }
  return $pins
}

# Every signal pin of the loaded block is traced to the cell pins on its net,
# whose gate and diffusion areas must equal those that the abstract gives it.
# A pin that can't be traced, or a figure that is missing or differs, stops
# the step, since a blind or wrong abstract would pass the next level's check.
proc check_pin_antennas {abstract report_file} {
  set pins [abstract_pins $abstract]
  set faults {}
  set checked 0
  set report [open $report_file w]
  puts $report [join {pin direction gate_um2 diff_um2 cells} \t]

  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
      lappend faults "$name is on no net"
      continue
    }
    if {[$net getSigType] in {POWER GROUND}} continue
    incr checked

    set gate 0.0
    set diff 0.0
    set cells {}
    foreach iterm [$net getITerms] {
      set mterm [$iterm getMTerm]
      set cell [[$mterm getMaster] getName]/[$mterm getName]
      set model [$mterm getDefaultAntennaModel]
      set cell_gate [expr {$model eq "NULL" ? 0.0 : [pin_area [$model getGateArea]]}]
      set cell_diff [pin_area [$mterm getDiffArea]]
      if {$cell_gate == 0 && $cell_diff == 0} {
        lappend faults "$name reaches [[$iterm getInst] getName]/[$mterm getName] ($cell), which has no antenna figure"
        continue
      }
      set gate [expr {$gate + $cell_gate}]
      set diff [expr {$diff + $cell_diff}]
      lappend cells $cell
    }
    set direction [$bterm getIoType]
    puts $report [join [list $name $direction [format %.4f $gate] [format %.4f $diff] [join $cells " "]] \t]

    if {![llength [$net getITerms]]} {
      lappend faults "$name: its net [$net getName] reaches no cell"
      continue
    }
    if {$direction eq "INPUT" && $gate == 0} {
      lappend faults "$name is an input that reaches no gate"
    }
    if {$direction eq "OUTPUT" && $diff == 0} {
      lappend faults "$name is an output with no driver's diffusion"
    }
    if {![dict exists $pins $name]} {
      lappend faults "$name is not in the abstract"
      continue
    }

    set pin [dict get $pins $name]
    foreach {kind traced statement} [list gate $gate ANTENNAGATEAREA diff $diff ANTENNADIFFAREA] {
      set written [dict get $pin $kind]
      if {![llength $written] && $traced > 0} {
        lappend faults [format "%s has no %s in the abstract, its cells have %.4f um2" $name $statement $traced]
      } elseif {abs([pin_area $written] - $traced) > 1e-4} {
        lappend faults [format "%s has %s %.4f um2 in the abstract, its cells %.4f" $name $statement [pin_area $written] $traced]
      }
    }

    # The next level counts the block's own metal on a pin layer only from
    # this figure. The writer leaves it out where the net meets the pin by a
    # via alone, with no wire on that layer, and such a pin is only reported.
    set segments [wire_segment_layers $net]
    foreach layer [lsort -unique [dict get $pin layers]] {
      if {$layer in [dict get $pin partial]} continue
      if {$layer in $segments} {
        lappend faults "$name has no partial metal area on its layer $layer"
      } else {
        puts $report "# $name: no wire on its pin layer $layer, no partial metal area written"
      }
    }
  }
  close $report

  if {[llength $faults]} {
    error "pin antennas: [llength $faults] fault(s): [join [lrange $faults 0 9] {; }]"
  }
  puts "pin antennas: the $checked signal pins of the abstract agree with their cells"
}
