# bist write repeaters
# each BIST write register drives the same pin of all eight SRAMs, and the
# repairs had strung such nets with the smallest buffers. the register now
# drives a trunk buffer, the trunk runs along the east strip to one repeater
# per pair, and the repeater drives the pins of both banks along the strip.
# the repeaters are set firm before global placement, which places the trunk
# buffers: in a block at the east end of their pair strip, or each beside the
# pins that it drives, so that only the trunk runs along the strip.
set block [ord::get_db_block]
set trunk_master [[ord::get_db] findMaster $bist_trunk_cell]
set repeater_master [[ord::get_db] findMaster $bist_repeater_cell]

set sram_east 0
set pair_edges [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} continue
  regexp $sram_name_pattern [$inst getName] -> pair bank
  set box [$inst getBBox]
  set sram_east [expr {max($sram_east, [$box xMax])}]
  dict lappend pair_edges $pair [$box yMin] [$box yMax]
}

# the strip's rows lie between the pin edges of its two banks
set strip_rows [dict create]
dict for {pair edges} $pair_edges {
  set edges [lsort -integer $edges]
  set low [lindex $edges 1]
  set high [lindex $edges 2]
  set centre [expr {($low + $high) / 2}]
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $low && [$box yMax] <= $high && [$box xMin] < $sram_east && [$box xMax] >= $sram_east} {
      lappend rows [list [$box yMin] [expr {abs([$box yMin] - $centre)}] [$row getOrient]]
    }
  }
  if {![llength $rows]} {
    error "bist repeaters: no row in the strip of pair $pair"
  }
  dict set strip_rows $pair [lsort -integer -index 1 $rows]
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set strip_count [dict create]

# a repeater at its pins stands in the row nearest the strip's middle that is
# free there, or the nearest free place along the strip
set taken [dict create]
proc pin_spot {pair rows centre width} {
  set start [expr {($centre - $width / 2) / $::site_width * $::site_width}]
  for {set step 0} {$step < 400} {incr step} {
    set x [expr {$start + ($step % 2 ? -1 : 1) * (($step + 1) / 2) * $::site_width}]
    foreach row [lrange $rows 0 [expr {$::bist_repeater_rows - 1}]] {
      set key "$pair,[lindex $row 0]"
      set free 1
      if {[dict exists $::taken $key]} {
        foreach span [dict get $::taken $key] {
          if {$x < [lindex $span 1] && $x + $width > [lindex $span 0]} {
            set free 0
            break
          }
        }
      }
      if {$free} {
        dict lappend ::taken $key [list $x [expr {$x + $width}]]
        return [list $x $row]
      }
    }
  }
  error "bist repeaters: no free place near [expr {$centre / 1000.0}] um in the strip of pair $pair"
}

set trunks 0
set repeaters 0
foreach inst [$block getInsts] {
  if {![regexp $bist_write_registers [$inst getName]]} continue
  set net [[$inst findITerm Q] getNet]
  set loads [dict create]
  foreach iterm [$net getITerms] {
    set load [$iterm getInst]
    if {[[$load getMaster] getName] eq $sram_master && [string match A_BIST_* [[$iterm getMTerm] getName]]} {
      regexp $sram_name_pattern [$load getName] -> pair bank
      dict lappend loads $pair $iterm
    }
  }
  if {![dict size $loads]} continue

  set trunk [odb::dbInst_create $block $trunk_master bist_trunk_$trunks]
  if {$bist_trunk_fenced} {
    [$block findGroup bist_write] addInst $trunk
  }
  set trunk_net [odb::dbNet_create $block bist_trunk_out_$trunks]
  [$trunk findITerm A] connect $net
  [$trunk findITerm X] connect $trunk_net

  dict for {pair iterms} $loads {
    set repeater [odb::dbInst_create $block $repeater_master bist_repeater_${pair}_$trunks]
    set repeater_net [odb::dbNet_create $block bist_repeater_out_${pair}_$trunks]
    [$repeater findITerm A] connect $trunk_net
    [$repeater findITerm X] connect $repeater_net
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $repeater_net
    }
    set rows [dict get $strip_rows $pair]
    if {$bist_repeater_place eq "pins"} {
      set pin_box [[lindex $iterms 0] getBBox]
      set centre [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
      lassign [pin_spot $pair $rows $centre [$repeater_master getWidth]] x row
    } else {
      dict incr strip_count $pair
      set slot [dict get $strip_count $pair]
      set row [lindex $rows [expr {($slot - 1) % [llength $rows]}]]
      set column [expr {($slot - 1) / [llength $rows] + 1}]
      set x [expr {$sram_east - $column * [$repeater_master getWidth]}]
    }
    $repeater setOrient [lindex $row 2]
    $repeater setLocation [expr {$x / $site_width * $site_width}] [lindex $row 0]
    $repeater setPlacementStatus FIRM
    incr repeaters
  }

  # a trunk that the repairs may take out leaves its repeaters on one long net
  if {$bist_trunk_kept} {
    $trunk setDoNotTouch 1
  }
  incr trunks
}
global_connect
puts "bist repeaters: $trunks trunk buffers and $repeaters pair repeaters"
