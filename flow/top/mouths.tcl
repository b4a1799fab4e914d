source flow/common/setup.tcl
load_stage $::env(STAGE)

# nets that leave each pair strip, by the end of the strip they must use
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} continue
  set box [$inst getBBox]
  lappend srams [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
# by column, then from south to north, so that each two make a pair
set srams [lsort -integer -index 1 [lsort -integer -index 2 $srams]]

foreach {below above} $srams {
  lassign $below below_name x_low - x_high strip_low
  lassign $above above_name - strip_high
  set west 0
  set east 0
  set shared 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND CLOCK}} continue
    set inside 0
    set west_pins 0
    set east_pins 0
    set other_pins 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$inst getName] in [list $below_name $above_name]} {
        incr inside
        continue
      }
      set box [$inst getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {$x >= $x_low && $x <= $x_high && $y >= $strip_low && $y <= $strip_high} {
        incr inside
      } elseif {$x < $x_low} {
        incr west_pins
      } elseif {$x > $x_high} {
        incr east_pins
      } else {
        incr other_pins
      }
    }
    foreach bterm [$net getBTerms] {
      lassign [$bterm getFirstPinLocation] found x y
      if {$x < $x_low} {
        incr west_pins
      } else {
        incr east_pins
      }
    }
    if {!$inside || $west_pins + $east_pins + $other_pins == 0} continue
    if {$other_pins || ($west_pins && $east_pins)} {
      incr shared
    } elseif {$west_pins} {
      incr west
    } else {
      incr east
    }
  }
  puts [format "mouths: strip %.2f to %.2f um, %d nets west, %d east, %d to other strips or both ends" \
    [expr {$strip_low / $micron}] [expr {$strip_high / $micron}] $west $east $shared]
}

# global-route overflow by mouth, at its west end, along it and at its east
# end, from the congestion reports of the first route and after the repairs
proc read_congestion {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  set cells {}
  foreach {- overflow x0 y0 x1 y1} [regexp -all -inline \
      {congestion:(\d+)\s+bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $text] {
    lappend cells [list $overflow [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]]
  }
  return $cells
}

set end_length 100.0
foreach {report label} [list $::env(STAGE)_congestion.rpt "first route" $::env(STAGE)_congestion_final.rpt "after repair"] {
  if {![file exists $reports/$report]} {
    error "mouths: no congestion report $reports/$report"
  }
  set cells [read_congestion $reports/$report]
  set counted 0
  set line {}
  foreach {below above} $srams {
    set low [expr {[lindex $below 4] / $micron}]
    set high [expr {[lindex $above 2] / $micron}]
    set column_low [expr {[lindex $below 1] / $micron - $sram_side_halo}]
    set column_high [expr {[lindex $below 3] / $micron + $sram_side_halo}]
    set west 0
    set along 0
    set east 0
    foreach cell $cells {
      lassign $cell overflow x y
      if {$y < $low || $y > $high || $x < $column_low || $x > $column_high} continue
      if {$x < $column_low + $end_length} {
        incr west $overflow
      } elseif {$x > $column_high - $end_length} {
        incr east $overflow
      } else {
        incr along $overflow
      }
    }
    lappend line [format "%.0f um %d/%d/%d" $low $west $along $east]
    if {$column_low != [expr {[lindex $srams 0 1] / $micron - $sram_side_halo}]} {
      set line [lreplace $line end end [format "%.0f um east %d/%d/%d" $low $west $along $east]]
    }
    incr counted [expr {$west + $along + $east}]
  }
  set total 0
  foreach cell $cells {
    incr total [lindex $cell 0]
  }
  puts [format "mouths: %s, overflow by mouth (west end/along/east end): %s; outside the mouths %d, in all %d" \
    $label [join $line ", "] [expr {$total - $counted}] $total]
}
