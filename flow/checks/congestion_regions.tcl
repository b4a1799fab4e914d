# Global-route overflow of the top by region and direction, from the
# congestion reports of a stage; a report, not a check. Reads the stage's
# database for the tiles' and SRAMs' outlines and writes nothing.
#   CONGESTION_DB       the stage's database, such as 7_groute.odb
#   CONGESTION_REPORTS  congestion reports, such as the first route's and
#                       the one after the repairs
# A gcell counts in the region of its centre. The SRAM column is split into
# the pair mouths (strip and pin-side halos, each with a west end, middle and
# east end of 100 um), the SRAM bodies and the gaps between the pairs. A top
# with its tiles in a row over a grid of pairs is split the same way, with
# the strip under the tiles, the west region, the gap between the pair
# columns and the east column in place of the strips and the logic column.
# Overflow at gcells that a clock net crosses is given beside the total.
read_db $::env(CONGESTION_DB)
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set srams {}
set tiles {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set box [$inst getBBox]
  set outline [lmap v [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {$v / $micron} }]
  if {[regexp {(\d)[^0-9]*g_bank} [$inst getName] -> pair]} {
    lappend srams [concat $outline $pair]
  } else {
    lappend tiles $outline
  }
}
set srams [lsort -real -index 1 $srams]
set side 5.0
set end 100.0
lassign [lindex $srams 0] column_west - column_east
set column_west [expr {$column_west - $side}]
set column_east [expr {$column_east + $side}]
set tile_west [tcl::mathfunc::min {*}[lmap t $tiles { lindex $t 0 }]]
set tile_east [tcl::mathfunc::max {*}[lmap t $tiles { lindex $t 2 }]]
# each mouth spans from the top of its lower bank to the bottom of its upper bank
set mouths {}
foreach {below above} $srams {
  lappend mouths [list [lindex $below 3] [lindex $above 1] [lindex $below 4]]
}

proc inside {x y box} {
  lassign $box x0 y0 x1 y1
  expr {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1}
}

# in a row of tiles over a grid of pairs, the regions of that floorplan
set tile_bottom [tcl::mathfunc::min {*}[lmap t $tiles { lindex $t 1 }]]
set grid_top [tcl::mathfunc::max {*}[lmap s $srams { lindex $s 3 }]]
set row [expr {$tile_bottom >= $grid_top}]
set pair_boxes {}
foreach sram $srams {
  lassign $sram x0 y0 x1 y1 pair
  if {[dict exists $pair_boxes $pair]} {
    lassign [dict get $pair_boxes $pair] a0 b0 a1 b1
    dict set pair_boxes $pair [list [expr {min($a0, $x0)}] [expr {min($b0, $y0)}] [expr {max($a1, $x1)}] [expr {max($b1, $y1)}] \
      [expr {min($b1, $y1)}] [expr {max($b0, $y0)}]]
  } else {
    dict set pair_boxes $pair [list $x0 $y0 $x1 $y1]
  }
}
set grid_west [tcl::mathfunc::min {*}[lmap s $srams { lindex $s 0 }]]
set grid_east [tcl::mathfunc::max {*}[lmap s $srams { lindex $s 2 }]]

proc row_region {x y} {
  foreach tile $::tiles { if {[inside $x $y $tile]} { return "over the tiles" } }
  if {$y >= $::tile_bottom} {
    return [expr {$x > $::tile_east ? "corner east of the tiles" : "tile channels"}]
  }
  if {$y > $::grid_top + $::side} { return "strip under the tiles" }
  if {$x < $::grid_west - $::side} { return "west region" }
  if {$x > $::grid_east + $::side} { return "east column" }
  set column 0
  dict for {pair box} $::pair_boxes {
    lassign $box x0 - x1 - low high
    if {$x < $x0 - $::side || $x > $x1 + $::side} continue
    set column 1
    if {$y >= $low && $y <= $high} {
      if {$x < $x0 + $::end} { return "pair $pair mouth, west end" }
      if {$x > $x1 - $::end} { return "pair $pair mouth, east end" }
      return "pair $pair mouth, middle"
    }
  }
  if {!$column} { return "gap between the pair columns" }
  foreach sram $::srams { if {[inside $x $y $sram]} { return "over the SRAMs" } }
  return "pair grid, halos and margins"
}

proc region {x y} {
  if {$::row} { return [row_region $x $y] }
  if {$x < $::tile_west} { return "west strip" }
  if {$x < $::tile_east} {
    foreach tile $::tiles { if {[inside $x $y $tile]} { return "over the tiles" } }
    return "tile channels"
  }
  if {$x < $::column_west} { return "logic column" }
  if {$x > $::column_east} { return "east strip" }
  foreach mouth $::mouths {
    lassign $mouth low high pair
    if {$y >= $low && $y <= $high} {
      if {$x < $::column_west + $::end} { return "pair $pair mouth, west end" }
      if {$x > $::column_east - $::end} { return "pair $pair mouth, east end" }
      return "pair $pair mouth, middle"
    }
  }
  foreach sram $::srams { if {[inside $x $y $sram]} { return "over the SRAMs" } }
  return "SRAM column, gaps and margins"
}

foreach report [split $::env(CONGESTION_REPORTS)] {
  set channel [open $report]
  set text [read $channel]
  close $channel
  set sums [dict create]
  set total 0
  foreach {- direction srcs overflow x0 y0 x1 y1} [regexp -all -inline \
      {violation type: (\w+) congestion\s+srcs: ([^\n]*)\s+comment: [^\n]*congestion:(\d+)\s+bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $text] {
    set name [region [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]]
    set clock [regexp {net:(clknet_|sram_clock_net_)} $srcs]
    foreach key [list [list $name $direction] [list $name clock] [list all $direction] [list all clock]] {
      dict incr sums $key [expr {[lindex $key 1] eq "clock" ? ($clock ? $overflow : 0) : $overflow}]
    }
    incr total $overflow
  }
  set names [lsort -unique [lmap key [dict keys $sums] { lindex $key 0 }]]
  puts "congestion: $report, $total tracks over the adjusted capacity"
  foreach name [concat [lsearch -all -inline -not $names all] all] {
    set h [expr {[dict exists $sums [list $name Horizontal]] ? [dict get $sums [list $name Horizontal]] : 0}]
    set v [expr {[dict exists $sums [list $name Vertical]] ? [dict get $sums [list $name Vertical]] : 0}]
    puts [format "congestion: %-30s horizontal %4d  vertical %4d  where clock nets pass %4d" \
      $name $h $v [dict get $sums [list $name clock]]]
  }
}
