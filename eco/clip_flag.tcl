source flow/common/setup.tcl
set ::clock_tree_built 1

# the base's final DEF, whose hash its release record gives, and its parasitics
read_libraries slow
read_def $::env(ECO_BASE_DEF)
read_constraints
read_spef $::env(ECO_BASE_SPEF)

set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set touched {}
set used {}
set report {}

# spares whose pins an earlier attempt found shut in
set avoid_file $::env(ECO_AVOID)
if {[file exists $avoid_file]} {
  set channel [open $avoid_file]
  foreach name [split [string trim [read $channel]] \n] {
    if {$name ne ""} {
      lappend used [$block findInst $name]
    }
  }
  close $channel
}

proc location {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
  expr {hypot([lindex $a 0] - [lindex $b 0], [lindex $a 1] - [lindex $b 1])}
}

proc centroid {points} {
  set x 0
  set y 0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]
}

proc register {name} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[regsub {\$.*} [string map {\\ {}} [$inst getName]] {}] eq $name} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "eco: [llength $found] registers named $name"
  }
  return [lindex $found 0]
}

proc registers {pattern} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[string match $pattern [string map {\\ {}} [$inst getName]]]} {
      lappend found $inst
    }
  }
  if {$found eq {}} {
    error "eco: no register matches $pattern"
  }
  return $found
}

proc driver_location {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [location [$iterm getInst]]
    }
  }
  error "eco: [$net getName] has no driver"
}

proc load_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  incr count [llength [$net getBTerms]]
  return $count
}

# Metal5 belongs to the frozen grid layers, so a net that has wiring there
# must not be routed again, and its loads can't change.
# a wire's layer, or a via's lower or upper one
proc shape_layer {shape side} {
  if {![$shape isVia]} {
    return [[$shape getTechLayer] getName]
  }
  set via [$shape getTechVia]
  if {$via eq "NULL"} {
    set via [$shape getVia]
  }
  if {$side eq "top"} {
    return [[$via getTopLayer] getName]
  }
  return [[$via getBottomLayer] getName]
}

proc on_metal5 {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  set found 0
  foreach_wire_shape shape $wire {
    if {[shape_layer $shape top] eq "Metal5"} {
      set found 1
      break
    }
  }
  return $found
}

proc touch {net} {
  if {$net ne "NULL" && $net ni $::touched} {
    $net setDoNotTouch 0
    lappend ::touched $net
  }
}

# nets that lose a pin, and the pins that each net gains
set lost {}
set gained [dict create]

proc connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  touch $old
  if {$old ne "NULL"} {
    $iterm disconnect
    lappend ::lost $old
  }
  $iterm connect $net
  dict lappend ::gained $net $iterm
  touch $net
}

proc new_net {name} {
  set net [odb::dbNet_create $::block eco_clip_$name]
  touch $net
  return $net
}

# Metal1 and Metal2 wiring of the base by 10 um bins, to find the nets whose
# wires cover a spare's pins
set bin_size [expr {int(10 * $micron)}]
set low_wires [dict create]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL" || [string match spare_* [$net getName]]} continue
  foreach_wire_shape shape $wire {
    if {[shape_layer $shape bottom] ni {Metal1 Metal2}} continue
    set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    for {set x [expr {[$shape xMin] / $bin_size}]} {$x <= [$shape xMax] / $bin_size} {incr x} {
      for {set y [expr {[$shape yMin] / $bin_size}]} {$y <= [$shape yMax] / $bin_size} {incr y} {
        dict lappend low_wires $x,$y [list $net $box]
      }
    }
  }
}

proc net_span {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [location [$iterm getInst]] x y
    lappend xs $x
    lappend ys $y
  }
  if {$xs eq {}} {
    return 0
  }
  expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}
}

# the number of base nets over a cell's pins, or -1 for a cell to leave
proc usable {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [string match spare_*_low_* [$net getName]] && [on_metal5 $net]} {
      return -1
    }
  }
  set covering [covering_nets $inst]
  foreach net $covering {
    if {[net_span $net] > 150.0 * $::micron || [on_metal5 $net]} {
      return -1
    }
  }
  return [llength $covering]
}

proc covering_nets {inst} {
  set found {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    set box [$iterm getBBox]
    set x0 [expr {[$box xMin] - 200}]
    set y0 [expr {[$box yMin] - 200}]
    set x1 [expr {[$box xMax] + 200}]
    set y1 [expr {[$box yMax] + 200}]
    for {set x [expr {$x0 / $::bin_size}]} {$x <= $x1 / $::bin_size} {incr x} {
      for {set y [expr {$y0 / $::bin_size}]} {$y <= $y1 / $::bin_size} {incr y} {
        if {![dict exists $::low_wires $x,$y]} continue
        foreach entry [dict get $::low_wires $x,$y] {
          lassign $entry net shape
          lassign $shape sx0 sy0 sx1 sy1
          if {$sx0 < $x1 && $sx1 > $x0 && $sy0 < $y1 && $sy1 > $y0 && $net ni $found} {
            lappend found $net
          }
        }
      }
    }
  }
  return $found
}

# spare cells by kind, each taken once
set spares [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^spare_(\d+)_(\w+)_(\d+)$} [$inst getName] -> module kind index]} {
    dict lappend spares $kind $inst
  }
}

# The free spare of a kind nearest a point, for the logic that the point
# stands for, or with the shortest way from the point to a second one that
# the cell drives. The distance to the first point is listed with the cell.
proc spare {kind point role {toward ""}} {
  set best ""
  foreach inst [dict get $::spares $kind] {
    if {$inst in $::used} continue

    # the sticky flop's clock leaf loses it and is routed again
    if {$role eq "u_ring_node.clip_sticky" && [on_metal5 [[$inst findITerm CLK] getNet]]} continue
    set gap [distance [location $inst] $point]
    if {$toward ne ""} {
      set gap [expr {$gap + [distance [location $inst] $toward]}]
    }

    # Every base net over the cell's pins must be routed again. A short one
    # is worth 100 um of distance. A long one, such as a BIST trunk, may not
    # find its way again through the crowded strips, and one with Metal5
    # wiring belongs to the frozen layers, so a cell under either is left.
    if {$best ne "" && $gap > $best_gap} continue
    set covering [usable $inst]
    if {$covering < 0} continue
    set gap [expr {$gap + 100.0 * $::micron * $covering}]
    if {$best eq "" || $gap < $best_gap} {
      set best $inst
      set best_gap $gap
    }
  }
  if {$best eq ""} {
    error "eco: no free spare $kind for $role"
  }
  lappend ::used $best
  $best setDoNotTouch 0
  lappend ::report [format "%-26s %-12s %7.1f um  %s" [$best getName] $kind \
    [expr {[distance [location $best] $point] / $::micron}] $role]
  return $best
}

proc gate {kind point role pins output {toward ""}} {
  set inst [spare $kind $point $role $toward]
  foreach {pin net} $pins {
    connect $inst $pin $net
  }
  set net [new_net $output]
  connect $inst [expr {[$inst findITerm Y] ne "NULL" ? "Y" : "X"}] $net
  return $net
}

# Buffers every 450 um or so from a net's driver to a point far away, so that
# the wire stays within the slew limit and the driver keeps its own load.
proc repeat {net target name} {
  set source [driver_location $net]
  set stages [expr {int([distance $source $target] / (450.0 * $::micron))}]
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set share [expr {double($stage) / ($stages + 1)}]
    set point [list [expr {[lindex $source 0] + $share * ([lindex $target 0] - [lindex $source 0])}] \
      [expr {[lindex $source 1] + $share * ([lindex $target 1] - [lindex $source 1])}]]
    set net [gate buf_4 $point "$name repeater $stage" [list A $net] ${name}_$stage]
  }
  return $net
}

# tapped nets: a candidate of the signal's polarity with room for one more
# load, by the most setup slack at its driver and then the nearest
set candidates [dict create]
set channel [open $::env(ECO_TAPS)]
foreach line [split [read $channel] \n] {
  if {[llength $line] == 4} {
    lassign $line signal polarity name loads
    dict lappend candidates $signal [list $polarity $name $loads]
  }
}
close $channel

proc tap {signal polarity point} {
  set best ""
  foreach candidate [dict get $::candidates $signal] {
    lassign $candidate sign name loads
    if {$sign ne $polarity || $loads > 7} continue
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
      error "eco: no net $name in the base"
    }
    set slack 1e9
    foreach pin [get_pins -of_objects [get_nets $name]] {
      if {[get_property $pin direction] eq "output"} {
        set slack [get_property $pin slack_max]
      }
    }
    set gap [distance [driver_location $net] $point]
    set key [list [expr {-min($slack, 1.0)}] $gap $slack]
    if {$best eq "" || [lindex $key 0] < [lindex $best_key 0] \
        || ([lindex $key 0] == [lindex $best_key 0] && $gap < [lindex $best_key 1])} {
      set best $net
      set best_key $key
    }
  }
  if {$best eq ""} {
    error "eco: no net carries $signal as $polarity with a free load"
  }
  lappend ::report [format "tap %-15s %s %-12s slack %.3f ns" $signal $polarity [$best getName] [lindex $best_key 2]]
  touch $best
  return $best
}

# where the ring-side registers stand
set held_place [centroid [lmap inst [registers {u_core_port.status_held*}] { location $inst }]]
set sticky_place [centroid [lmap inst [registers {u_ring_node.sticky*}] { location $inst }]]

proc nearest_place {net point} {
  set best ""
  foreach iterm [$net getITerms] {
    set place [location [$iterm getInst]]
    if {$best eq "" || [distance $place $point] < [distance $best $point]} {
      set best $place
    }
  }
  return $best
}

proc nearest_pin {net point} {
  set best 1e12
  foreach iterm [$net getITerms] {
    set best [expr {min($best, [distance [location [$iterm getInst]] $point])}]
  }
  return $best
}

# Candidate nets of the saturation conditions, with the setup slack at their
# drivers in the base. They lie on the top's worst paths, so each new load
# must stay close to the net's own wiring.
proc limit_candidates {signal} {
  set found {}
  foreach name [list $signal ${signal}_filled] {
    if {![dict exists $::candidates $name]} continue
    foreach candidate [dict get $::candidates $name] {
      lassign $candidate sign net_name loads
      if {$loads > 7} continue
      set net [$::block findNet $net_name]
      if {$net eq "NULL"} continue
      set slack 1e9
      set slew 0.0
      foreach pin [get_pins -of_objects [get_nets $net_name]] {
        if {[get_property $pin direction] eq "output"} {
          set slack [get_property $pin slack_max]
          set slew [get_property $pin slew_max]
        }
      }
      lappend found [list $sign $net $slack $slew]
    }
  }
  if {$found eq {}} {
    error "eco: no net carries $signal"
  }
  return $found
}

# New wire on a tap slows its driver by about 2 ns a millimetre at drive
# strength 1, less at higher strengths, and the more so the more the driver
# is loaded already, as its slew shows. An inverter on a tap of the wrong
# polarity costs about 0.15 ns.
proc score {candidate point} {
  lassign $candidate sign net slack slew
  set strength 1
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      regexp {_(\d+)$} [[[$iterm getInst] getMaster] getName] -> strength
    }
  }
  set cost [expr {(2.0 / $strength + 0.1) / (1000.0 * $::micron)}]
  set loaded [expr {1.0 + $slew / 0.2}]
  expr {$slack - $loaded * (0.03 + $cost * [nearest_pin $net $point])}
}

proc channel_taps {channel point} {
  set best ""
  foreach high [limit_candidates too_high_$channel] {
    foreach low [limit_candidates too_low_$channel] {
      set value [expr {min([score $high $point], [score $low $point])}]
      if {[lindex $high 0] eq "+" || [lindex $low 0] eq "+"} {
        set value [expr {$value - 0.15}]
      }
      if {$best eq "" || $value > [lindex $best 0]} {
        set best [list $value $high $low]
      }
    }
  }
  return $best
}

# the accumulator goes to the spare flop from which the worse channel's taps
# have the most time left
set best ""
set ranking {}
foreach inst [dict get $spares sdfrbpq_1] {
  if {[usable $inst] < 0} {
    lappend ranking [list -9 [$inst getName] "under [join [lmap net [covering_nets $inst] { format %s/%.0f/%d [$net getName] [expr {[net_span $net] / $micron}] [on_metal5 $net] }]]"]
    continue
  }
  set point [location $inst]
  set channels [lmap channel {i q} { channel_taps $channel $point }]
  set value [expr {min([lindex $channels 0 0], [lindex $channels 1 0])}]
  lappend ranking [list $value [$inst getName] [format "at %.0f %.0f" [expr {[lindex $point 0] / $micron}] [expr {[lindex $point 1] / $micron}]]]
  if {$best eq "" || $value > [lindex $best 0]} {
    set best [list $value $point $channels $inst]
  }
}
foreach entry [lsort -real -decreasing -index 0 $ranking] {
  lappend report [format "accumulator candidate %s %.3f ns %s" [lindex $entry 1] [lindex $entry 0] [lindex $entry 2]]
}
lassign $best value saturation channels accumulator
lappend report [format "saturation taps leave an estimated %.3f ns beside the accumulator" $value]

# each channel's select: clip, or in range, from two taps of one polarity
# The accumulator's next value is (seen & ~take) | (taken & (clip_i | clip_q)),
# with taken the DAC register's load of a result. Each channel's clip is the
# NAND of its two conditions taken low, so the path from a tap is a NAND, an
# OAI and a NAND. A tap of the other polarity passes an inverter, and two
# such taps a NOR and an inverter. The cells of that path are taken first,
# so that they stand nearest the accumulator.
lappend used $accumulator
$accumulator setDoNotTouch 0
lappend report [format "%-26s %-12s %7.1f um  %s" [$accumulator getName] sdfrbpq_1 0.0 "u_sequencer.clip_seen"]
set seen [new_net clip_seen]
connect $accumulator Q $seen
set event_low [new_net event_low]
set keep_low [new_net keep_low]
connect $accumulator D [gate nand2_1 $saturation "accumulator next" [list A $event_low B $keep_low] seen_next]
set event_gate [spare o21ai_1 $saturation "clip event, low"]
connect $event_gate Y $event_low

foreach channel {i q} taps $channels pin {A1 A2} {
  lassign $taps value high low
  foreach tap [list $high $low] {
    lassign $tap sign net slack
    touch $net
    lappend report [format "tap %s %-16s %s slack %.3f ns, %.1f um from the accumulator" $channel [$net getName] $sign \
      $slack [expr {[nearest_pin $net $saturation] / $micron}]]
  }
  if {[lindex $high 0] eq "+" && [lindex $low 0] eq "+"} {
    set in_range [gate nor2_1 $saturation "channel $channel in range" [list A [lindex $high 1] B [lindex $low 1]] ${channel}_in_range]
    set clip [gate inv_1 $saturation "channel $channel clips" [list A $in_range] ${channel}_clips]
  } else {
    set lows {}
    foreach tap [list $high $low] name {high low} {
      if {[lindex $tap 0] eq "+"} {
        lappend lows [gate inv_1 $saturation "channel $channel $name, low" [list A [lindex $tap 1]] ${channel}_${name}_low]
      } else {
        lappend lows [lindex $tap 1]
      }
    }
    set clip [gate nand2_1 $saturation "channel $channel clips" [list A [lindex $lows 0] B [lindex $lows 1]] ${channel}_clips]
  }
  connect $event_gate $pin $clip
}

set taken [tap dac_take + $saturation]
if {[nearest_pin $taken $saturation] > 150.0 * $micron} {
  set taken [repeat [gate buf_4 [driver_location $taken] "result taken buffer" [list A $taken] taken] $saturation taken_far]
}
connect $event_gate B1 $taken

# the snapshot copy, brought from the sequencer
set take [tap status_take + $held_place]
set take_near [gate buf_4 [driver_location $take] "snapshot copy buffer" [list A $take] take]
set take_far [repeat $take_near $saturation take_far]
set take_low [gate inv_1 $saturation "snapshot copy, low" [list A $take_far] take_low]
set inst [spare nand2_1 $saturation "accumulator kept, low"]
foreach {pin net} [list A $seen B $take_low Y $keep_low] {
  connect $inst $pin $net
}

# held bit, beside the other held bits
set seen_far [repeat [gate buf_4 $saturation "accumulator buffer" [list A $seen] seen_near] $held_place seen_far]
set held [spare sdfrbpq_1 $held_place "u_core_port.clip_held"]
set held_bit [new_net held]
connect $held Q $held_bit
connect $held D [gate mux2_1 $held_place "held bit hold" [list A0 $held_bit A1 $seen_far S $take_near] held_next]

# The held bit has no reset, as its siblings. An inverter whose input stays
# on its tie-low net holds the flop's reset pin high.
connect $held RESET_B [gate inv_1 $held_place "held bit reset, high" {} high]

# sticky bit on the ring side, and the reply's bit 25
set sticky [spare sdfrbpq_1 $sticky_place "u_ring_node.clip_sticky"]
set sticky_bit [new_net sticky]
connect $sticky Q $sticky_bit
set clear_low [tap status_clear - $sticky_place]
set kept [gate nand2_1 $sticky_place "sticky kept, low" [list A $sticky_bit B $clear_low] sticky_kept]
set arrived [gate nand2_1 $sticky_place "event arrived, low" [list A $held_bit B [tap status_arrives + $sticky_place]] arrived]
set sticky_next [gate nand2_1 $sticky_place "sticky next" [list A $kept B $arrived] sticky_next]
connect $sticky D $sticky_next
set reply_register [register {u_ring_node.ring_out_data[25]}]
set reply_old [tap reply_bit + $sticky_place]
connect $reply_register D [gate mux2_1 [location $reply_register] "reply bit 25" \
  [list A0 $reply_old A1 $sticky_next S [tap status_reply + $sticky_place]] reply_bit]

# the net on a pin of the given cells nearest a point that has room for a load
proc leaf_net {insts pin point what} {
  set best ""
  foreach inst $insts {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || $inst in $::used || [set net [$iterm getNet]] eq "NULL"} continue
    if {[string match spare_* [$net getName]] || [load_count $net] > 7} continue
    set gap [distance [location $inst] $point]
    if {$best eq "" || $gap < $best_gap} {
      set best $net
      set best_gap $gap
    }
  }
  if {$best eq ""} {
    error "eco: no $what with a free load"
  }
  return [list $best $best_gap]
}

# resets: the nearest leaf of the domain's reset tree
set cells [concat [registers u_sequencer.*] [registers u_combiner.*]]
connect $accumulator RESET_B [lindex [leaf_net $cells RESET_B [location $accumulator] "core reset leaf"] 0]
set cells [concat [registers u_ring_node.sticky*] [registers u_ring_node.status_level*] [registers u_ring_node.ring_out_*]]
connect $sticky RESET_B [lindex [leaf_net $cells RESET_B [location $sticky] "ring reset leaf"] 0]

# The sticky flop leaves its clk_core leaf for the free-running clk_ring leaf
# of the ring node's output register nearest to it, the one change to a
# clock tree. Its next value holds it between events, so it needs no gate.
lassign [leaf_net [registers {u_ring_node.ring_out_*}] CLK [location $sticky] "clk_ring leaf"] ring_clock ring_gap
connect $sticky CLK $ring_clock
lappend report [format "clock %s moves to %s, %.1f um away" [$sticky getName] [$ring_clock getName] [expr {$ring_gap / $micron}]]

# Scan. Each flop goes between the two neighbours of a chain of its own clock
# that add the least wire, and takes the nearest scan enable leaf with room.
set chains {}
set channel [open $::env(ECO_BASE_STITCH)]
foreach line [split [read $channel] \n] {
  if {[llength $line] > 3} {
    lappend chains [list [lindex $line 0] [lindex $line 1] [lrange $line 3 end]]
  }
}
close $channel

proc stitch {flop clock} {
  set point [location $flop]
  set best ""
  set index 0
  foreach chain $::chains {
    lassign $chain number chain_clock names
    if {$chain_clock eq $clock} {
      for {set k 1} {$k < [llength $names]} {incr k} {
        set previous [$::block findInst [lindex $names [expr {$k - 1}]]]
        set next [$::block findInst [lindex $names $k]]
        if {$previous eq "NULL" || $next eq "NULL"} {
          error "eco: the scan description names a flop that the base lacks"
        }
        if {[on_metal5 [[$next findITerm SCD] getNet]]} continue

        # a synchronizer's stages keep their own neighbours in the chain
        if {[regexp {sync|_delay\.stage|release_} "[$previous getName] [$next getName]"]} continue
        set cost [expr {[distance [location $previous] $point] + [distance $point [location $next]] \
          - [distance [location $previous] [location $next]]}]
        if {$best eq "" || $cost < $best_cost} {
          set best [list $index $k $next]
          set best_cost $cost
        }
      }
    }
    incr index
  }
  if {$best eq ""} {
    error "eco: no $clock chain"
  }
  lassign $best index position next
  set scan_in [[$next findITerm SCD] getNet]
  connect $flop SCD $scan_in
  connect $next SCD [[$flop findITerm Q] getNet]
  connect $flop SCE [lindex [leaf_net [$::block getInsts] SCE $point "scan enable leaf"] 0]
  set chain [lindex $::chains $index]
  lset ::chains $index 2 [linsert [lindex $chain 2] $position [$flop getName]]
  lappend ::report [format "scan %s joins chain %d before %s, %.1f um of added wire" [$flop getName] \
    [lindex $chain 0] [$next getName] [expr {$best_cost / $::micron}]]
}
stitch $accumulator clk_core
stitch $held clk_core
stitch $sticky clk_ring

set channel [open $::env(ECO_STITCH) w]
foreach chain $chains {
  lassign $chain number clock names
  puts $channel [concat $number $clock [llength $names] $names]
}
close $channel

foreach line $report {
  puts "eco: $line"
}
puts "eco: [llength $used] spare cells used, [llength $touched] nets touched"

# The base router ran wires over the spares' open pins, and held wiring there
# would shut the new connections out, so those nets are routed again too.
set access {}
foreach inst $used {
  foreach net [covering_nets $inst] {
    if {$net ni $touched} {
      touch $net
      lappend access [$net getName]
      puts "eco: [$net getName] covers a pin of [$inst getName]"
    }
  }
}
puts "eco: [llength $access] nets over the spares' pins routed again: [join $access { }]"

# A net that only gains loads keeps its wiring, Metal5 included, and the
# router adds a branch to its new loads. Every other touched net loses its
# wiring and is routed again below Metal5.
set extended {}
set rerouted {}
foreach net $touched {
  if {[$net getWire] eq "NULL" || $net in $lost || ![dict exists $gained $net]} {
    lappend rerouted $net
  } else {
    lappend extended $net
  }
}
foreach net $rerouted {
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  if {[on_metal5 $net]} {
    error "eco: [$net getName] loses a pin and has wiring on Metal5, so it can't be routed again"
  }
  odb::dbWire_destroy $wire
}
set channel [open $::env(ECO_TOUCHED) w]
puts $channel [join [lsort [lmap net $rerouted { $net getName }]] \n]
close $channel

# For the router, an extended net keeps only its new loads and the base pin
# nearest them, so that the branch runs from there and not from wherever its
# tree would start. The spliced net gets all its pins back.
set channel [open $::env(ECO_EXTENDED) w]
foreach net $extended {
  set new_pins [dict get $gained $net]
  set point [centroid [lmap iterm $new_pins { location [$iterm getInst] }]]
  set anchor ""
  foreach iterm [$net getITerms] {
    if {$iterm in $new_pins} continue
    set place [location [$iterm getInst]]
    if {$anchor eq "" || [distance $place $point] < $anchor_gap} {
      set anchor $iterm
      set anchor_gap [distance $place $point]
    }
  }
  if {$anchor eq ""} {
    error "eco: [$net getName] has no pin of its own to anchor a branch"
  }
  puts $channel [join [list [$net getName] [[$anchor getInst] getName] [[$anchor getMTerm] getName] \
    [format %.1f [expr {$anchor_gap / $micron}]]]]
}
close $channel
puts "eco: [llength $rerouted] nets routed again, [llength $extended] keep their wiring and gain a branch"
write_def $::env(ECO_MAPPED_DEF)
