# Where the combiner's stage 11 stands: the stage 10 sum registers, the
# cells of the cone between them and the DAC register, and the DAC register;
# a report, not a check. Reads a routed database and writes nothing.
#   CONE_DB     the database, such as final.odb
#   CONE_PATH   optional: instance names along a path, each given with its
#               place and its distance from the one before
# The cone is every cell that reaches a D pin of u_combiner.dac_i or dac_q
# without passing a register. Distances are Manhattan, in um, between cell
# centres.
read_db $::env(CONE_DB)
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::micron}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::micron}]
}
proc sequential {inst} {
  expr {[[$inst getMaster] isBlock] || [[$inst getMaster] isSequential]}
}
proc summary {label insts} {
  set xs [lmap inst $insts { lindex [centre $inst] 0 }]
  set ys [lmap inst $insts { lindex [centre $inst] 1 }]
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  puts [format "dac cone: %-24s %4d cells, centre (%.1f, %.1f), x %.1f to %.1f, y %.1f to %.1f um" $label \
    [llength $insts] $x $y [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs] \
    [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$ys]]
  list $x $y
}

# regions by x, and the pair strips by y between the two banks of a pair
set tile_east 0.0
set column_west 1e9
set column_east 0.0
set banks [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[regexp {(\d)[^0-9]*g_bank} [$inst getName] -> pair]} {
    set column_west [expr {min($column_west, [$box xMin] / $micron)}]
    set column_east [expr {max($column_east, [$box xMax] / $micron)}]
    dict lappend banks $pair [expr {[$box yMin] / $micron}] [expr {[$box yMax] / $micron}]
  } else {
    set tile_east [expr {max($tile_east, [$box xMax] / $micron)}]
  }
}
proc region {inst} {
  lassign [centre $inst] x y
  if {$x < $::column_west} { return [expr {$x < $::tile_east ? "west of the logic column" : "logic column"}] }
  if {$x > $::column_east} { return "east strip" }
  dict for {pair edges} $::banks {
    lassign [lrange [lsort -real $edges] 1 2] low high
    if {$y > $low && $y < $high} { return "pair $pair strip" }
  }
  return "SRAM column, outside the strips"
}

set dac {}
set sums {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^u_combiner\.dac_[iq]\\?\[} $name]} { lappend dac $inst }
  if {[regexp {^u_combiner\.(west|east)_sum_[iq]\\?\[} $name -> side]} {
    lappend sums $inst
    lappend pair_sums($side) $inst
  }
}

# the cone, backwards from the DAC register's D pins to the first registers
set cone [dict create]
set sources [dict create]
set todo {}
foreach inst $dac { lappend todo [[$inst findITerm D] getNet] }
set seen [dict create]
while {[llength $todo]} {
  set net [lindex $todo end]
  set todo [lrange $todo 0 end-1]
  if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
  dict set seen [$net getName] 1
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[sequential $inst]} {
      dict set sources [$inst getName] $inst
      continue
    }
    dict set cone [$inst getName] $inst
    foreach input [$inst getITerms] {
      if {[$input isInputSignal]} { lappend todo [$input getNet] }
    }
  }
}

summary "west pair sum registers" $pair_sums(west)
summary "east pair sum registers" $pair_sums(east)
set sum_centre [summary "stage 10 sum registers" $sums]
set cone_centre [summary "stage 11 cone" [dict values $cone]]
set dac_centre [summary "DAC register" $dac]
set counts [dict create]
foreach inst [dict values $cone] { dict incr counts [region $inst] }
puts "dac cone: cone cells by region: [join [lmap {k v} [lsort -stride 2 -index 0 $counts] { list $k $v }] {, }]"
set others [lsearch -all -inline -not -regexp [dict keys $sources] {^u_combiner\.(west|east)_sum_}]
puts "dac cone: registers feeding the cone besides the sums: [join [lsort $others] {, }]"
foreach {a b label} [list $sum_centre $cone_centre "sums to cone" $cone_centre $dac_centre "cone to DAC register" \
    $sum_centre $dac_centre "sums to DAC register"] {
  puts [format "dac cone: %-24s %.1f um between centres" $label \
    [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]]
}

if {[info exists ::env(CONE_PATH)] && $::env(CONE_PATH) ne ""} {
  set last {}
  foreach name $::env(CONE_PATH) {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "dac cone: no instance $name" }
    lassign [centre $inst] x y
    set step [expr {$last eq "" ? 0.0 : abs($x - [lindex $last 0]) + abs($y - [lindex $last 1])}]
    puts [format "dac cone: path %-40s %-18s (%.1f, %.1f) %6.1f um, %s" $name [[$inst getMaster] getName] $x $y $step [region $inst]]
    set last [list $x $y]
  }
}
