source flow/common/setup.tcl
set view $::env(VIEW)
set views $results/views
file mkdir $views

proc read_text {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  return $text
}

proc obstruction_layers {text} {
  set start [string first "\n  OBS\n" $text]
  set end [string first "\n  END\n" $text $start]
  set layers {}
  set layer ""
  foreach line [split [string range $text [expr {$start + 7}] $end] \n] {
    if {[regexp {^\s*LAYER (\S+) ;} $line -> layer] || [string trim $line] eq ""} continue
    dict lappend layers $layer $line
  }
  return $layers
}

# The abstract merges shapes on the dense layers, but keeps the real ones on
# the sparse layers that the top routes over the tile.
if {$view eq "abstract"} {
  read_libraries slow
  read_db $results/final.odb
  write_pin_placement $views/${design}_pins.tcl
  write_abstract_lef -bloat_factor $abstract_bloat $views/${design}_merged.lef
  write_abstract_lef -bloat_factor 0 $views/${design}_exact.lef

  set merged [read_text $views/${design}_merged.lef]
  source flow/common/pin_antennas.tcl
  check_pin_antennas $merged $reports/views_antennas.rpt

  set layers [obstruction_layers $merged]
  set exact [obstruction_layers [read_text $views/${design}_exact.lef]]
  foreach layer $abstract_exact_layers {
    dict set layers $layer [expr {[dict exists $exact $layer] ? [dict get $exact $layer] : {}}]
  }

  # The block's own wire meets each pin some way inside it, and the next
  # level's router kept its line ends a spacing away from that wire as from a
  # foreign shape. A real shape that touches a pin on its layer is of the
  # pin's net, so it becomes part of the pin.
  set pin_rects {}
  set pin ""
  set pin_layer ""
  foreach line [split $merged \n] {
    if {[regexp {^  PIN (\S+)$} $line -> pin]} continue
    if {[regexp {^  END } $line]} {
      set pin ""
    } elseif {$pin ne "" && [regexp {^\s+LAYER (\S+) ;} $line -> pin_layer]} {
      continue
    } elseif {$pin ne "" && [regexp {^\s+RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $line -> x0 y0 x1 y1]} {
      lappend pin_rects [list $pin $pin_layer $x0 $y0 $x1 $y1]
    }
  }
  set pin_extensions {}
  set moved 0
  foreach layer $abstract_exact_layers {
    set kept {}
    foreach line [dict get $layers $layer] {
      set owner ""
      if {[regexp {^\s+RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $line -> x0 y0 x1 y1]} {
        foreach rect $pin_rects {
          lassign $rect name rect_layer px0 py0 px1 py1
          if {$rect_layer eq $layer && $x1 >= $px0 && $x0 <= $px1 && $y1 >= $py0 && $y0 <= $py1} {
            set owner $name
            break
          }
        }
      }
      if {$owner eq ""} {
        lappend kept $line
      } else {
        dict lappend pin_extensions $owner "        RECT  $x0 $y0 $x1 $y1 ;"
        incr moved
      }
    }
    dict set layers $layer $kept
  }
  set extended {}
  set pin ""
  foreach line [split $merged \n] {
    regexp {^  PIN (\S+)$} $line -> pin
    lappend extended $line
    if {$pin ne "" && [dict exists $pin_extensions $pin] && [regexp {^\s+RECT } $line]} {
      lappend extended {*}[dict get $pin_extensions $pin]
      dict unset pin_extensions $pin
    }
  }
  set merged [join $extended \n]
  puts "views: $moved wire shapes that touch one of [llength $pin_rects] pin shapes moved into their pins"
  set start [string first "\n  OBS\n" $merged]
  set end [string first "\n  END\n" $merged $start]
  set channel [open $views/$design.lef w]
  puts -nonewline $channel [string range $merged 0 [expr {$start + 6}]]
  dict for {layer lines} $layers {
    if {[llength $lines]} {
      puts $channel "    LAYER $layer ;"
      puts $channel [join $lines \n]
    }
  }
  puts -nonewline $channel [string range $merged [expr {$end + 1}] end]
  close $channel
  file delete $views/${design}_merged.lef $views/${design}_exact.lef
  exit
}

# one corner in this session, so that every arc of the model is of that corner
read_libraries $view
read_db $results/final.odb

# scan_en stays free with its setup arcs, which shift mode times at the next level
set ::clock_tree_built 1
read_sdc $views/$design.sdc
unset_case_analysis [get_ports $scan_enable_port]
set_kit_rc

# the extraction at nominal wires, with the capacitance spread of the corner
set spread [dict get {slow 1.12 typical 1.0 fast 0.88} $view]
set channel [open $results/final.spef]
set parasitics [read $channel]
close $channel
set channel [open $views/${design}_$view.spef w]
puts -nonewline $channel [string map [list "*C_UNIT 1 PF" "*C_UNIT $spread PF"] $parasitics]
close $channel
read_spef $views/${design}_$view.spef

report_checks -path_delay min_max -digits 3 > $reports/views_$view.rpt
write_timing_model -library_name ${design}_$view -cell_name $design $views/${design}_$view.lib
