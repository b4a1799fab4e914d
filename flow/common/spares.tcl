# spare cells
# modules of spare gates and one spare flop, on a staggered lattice over the
# standard-cell area, with more modules wherever a point has fewer than
# spare_wanted modules within spare_reach. their
# inputs are tied low, their outputs are open and the gates are kept from the
# repairs. the flops stay off the scan chains and hang on the main clock net,
# held in reset, so that an ECO that uses one leaves the clock tree alone.
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]

# free samples of the rows, outside blockages and macros
set keepouts {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

set step [expr {int(round($spare_sample_step * $micron))}]
set rows [lsort -integer -index 1 [lmap row [$block getRows] {
  set box [$row getBBox]
  list $row [$box yMin]
}]]
set row_height [[[lindex $rows 0 0] getBBox] dy]
set row_stride [expr {max(1, int(round(double($step) / $row_height)))}]
set sample_file $reports/spare_samples.txt
set samples [open $sample_file w]
set index 0
foreach entry $rows {
  if {[incr index] % $row_stride} continue
  set box [[lindex $entry 0] getBBox]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  for {set x [expr {[$box xMin] + $step / 2}]} {$x < [$box xMax]} {incr x $step} {
    set free 1
    foreach keepout $keepouts {
      lassign $keepout x0 y0 x1 y1
      if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
        set free 0
        break
      }
    }
    if {$free} {
      puts $samples [format "%.3f %.3f" [expr {$x / $micron}] [expr {$y / $micron}]]
    }
  }
}
close $samples

set core [$block getCoreArea]
set sites {}
set placer [list python3 flow/common/spare_sites.py --pitch $spare_pitch --step $spare_sample_step \
  --reach $spare_reach --wanted $spare_wanted --origin [expr {[$core xMin] / $micron}] [expr {[$core yMin] / $micron}]]
foreach line [split [exec {*}$placer < $sample_file] \n] {
  if {[lindex $line 0] eq "site"} {
    lappend sites [lrange $line 1 2]
  } elseif {[lindex $line 0] eq "stats"} {
    lassign [lrange $line 1 end] module_count lattice_count farthest fewest median
  }
}

# the main clock net: the one that clocks most scan flops of the spare clock
set clock_counts [dict create]
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL" || [string match spare_* [$inst getName]]} continue
  set net [[$inst findITerm CLK] getNet]
  if {$net ne "NULL" && [clock_port [$inst findITerm CLK]] eq $spare_clock_port} {
    dict incr clock_counts [$net getName]
  }
}
set clock_net ""
set most 0
dict for {name count} $clock_counts {
  if {$count > $most} {
    set clock_net [$block findNet $name]
    set most $count
  }
}
if {$clock_net eq ""} {
  error "spares: no scan flop is clocked from $spare_clock_port"
}

# one module at each site, its cells side by side in the rows nearest the site
set gates {}
set module 0
foreach site $sites {
  lassign $site site_x site_y
  set cells {}
  foreach {master_name count} $spare_cells {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
      error "spares: no cell $master_name"
    }
    set short [regsub {^sg13g2_} $master_name {}]
    for {set k 0} {$k < $count} {incr k} {
      lappend cells [odb::dbInst_create $block $master spare_${module}_${short}_$k]
    }
  }

  # inputs tied low, at most eight to a tie cell
  set inputs {}
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "CLK"} {
        lappend inputs $iterm
      }
    }
  }
  set tie_master [[ord::get_db] findMaster $spare_tie_cell]
  set ties 0
  set tail {}
  for {set first 0} {$first < [llength $inputs]} {incr first $spare_tie_fanout} {
    set tie [odb::dbInst_create $block $tie_master spare_${module}_tie_$ties]
    set net [odb::dbNet_create $block spare_${module}_low_$ties]
    [$tie findITerm $spare_tie_pin] connect $net
    foreach iterm [lrange $inputs $first [expr {$first + $spare_tie_fanout - 1}]] {
      $iterm connect $net
    }
    lappend tail $tie
    incr ties
  }

  # tie cells at the end of the module
  set cells [concat $cells $tail]

  foreach inst $cells {
    set clock [$inst findITerm CLK]
    if {$clock ne "NULL"} {
      $clock connect $clock_net
    } else {
      lappend gates $inst
    }
  }

  # side by side from the site, in rows of at most spare_row_width
  set x [expr {int(round($site_x * $micron))}]
  set y [expr {int(round($site_y * $micron))}]
  set width 0
  foreach inst $cells {
    set width [expr {$width + [[$inst getMaster] getWidth]}]
  }
  set per_row [expr {int(ceil(double($width) / ($spare_row_width * $micron)))}]
  set row_width [expr {$width / $per_row}]
  set left [expr {$x - $row_width / 2}]
  set bottom [expr {$y - $per_row * $row_height / 2}]
  set used 0
  foreach inst $cells {
    set row [expr {$used / $row_width}]
    set cell_x [expr {$left + $used % $row_width}]
    $inst setLocation $cell_x [expr {$bottom + $row * $row_height}]
    $inst setPlacementStatus PLACED
    incr used [[$inst getMaster] getWidth]
  }
  incr module
}
global_connect

foreach inst $gates {
  $inst setDoNotTouch 1
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
      [$iterm getNet] setDoNotTouch 1
    }
  }
}

set spare_area 0.0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    set master [$inst getMaster]
    set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight] / $micron / $micron}]
  }
}
puts [format "spares: %d modules (%d on the lattice) of %d cells, %.0f um2, flops on %s" $module_count \
  $lattice_count [llength $cells] $spare_area [$clock_net getName]]
puts [format "spares: every sample within %.1f um of a module, at least %d modules within %.0f um (median %d)" \
  $farthest $fewest $spare_reach $median]
