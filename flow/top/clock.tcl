# tile branch of the clock tree
# The tree counts the tiles' clock latency from their slow view, yet may leave
# their pins up to 0.1 ns early against the top's registers. Each tile pin can
# therefore get a buffer of its own behind its leaf, all four of the one size
# that brings the tile registers nearest the mean of the top's, a tile's
# registers counted at its pin plus the latency that the view gives. The pins
# stay on their leaves where no size comes nearer.
set tile_liberty [lsearch -inline $block_liberty(slow) *$tile_master*]
set channel [open $tile_liberty]
set text [read $channel]
close $channel
set latency_table {timing_type : max_clock_tree_path;\s*cell_rise\((\w+)\) \{\s*values\("([^"]+)"}
if {![regexp $latency_table $text -> template latencies] ||
    ![regexp [format {lu_table_template\(%s\) \{[^\}]*index_1\("([^"]+)"} $template] $text -> slews]} {
  error "clock: $tile_liberty states no clock latency of $tile_master"
}
set slews [split $slews ,]
set latencies [split $latencies ,]

proc tile_latency {slew} {
  set last [expr {[llength $::slews] - 2}]
  for {set k 0} {$k < $last && $slew > [lindex $::slews [expr {$k + 1}]]} {incr k} {}
  set low [lindex $::slews $k]
  set high [lindex $::slews [expr {$k + 1}]]
  set share [expr {($slew - $low) / ($high - $low)}]
  expr {[lindex $::latencies $k] + $share * ([lindex $::latencies [expr {$k + 1}]] - [lindex $::latencies $k])}
}

proc tile_offset {} {
  estimate_parasitics -placement
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock clk_core -edge_triggered -clock_pins] {
    set inst [pin_instance $pin]
    if {[get_property $inst is_macro] || [get_property $inst is_memory]} continue
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    incr count
  }
  set offset 0.0
  foreach tile $::tiles {
    set pin [get_pins $tile/clk_core]
    set arrival [expr {[get_property $pin arrival_max_rise] + [tile_latency [get_property $pin slew_max_rise]]}]
    set offset [expr {$offset + ($arrival - $sum / $count) / [llength $::tiles]}]
  }
  return $offset
}

set tiles [lmap inst [get_cells -filter "ref_name == $tile_master"] { get_full_name $inst }]
set best [list {} [tile_offset]]
puts [format "clock: tile registers %+.3f ns against the top's on their leaves" [lindex $best 1]]

set buffers {}
foreach tile $tiles {
  lappend buffers [buffer_loads [lindex $tile_clock_buffers 0] [get_pins $tile/clk_core] tile_clock]
}
foreach cell $tile_clock_buffers {
  set master [[ord::get_db] findMaster $cell]
  foreach buffer $buffers {
    $buffer swapMaster $master
  }
  set offset [tile_offset]
  puts [format "clock: tile registers %+.3f ns against the top's behind %s" $offset $cell]
  if {abs($offset) < abs([lindex $best 1])} {
    set best [list $master $offset]
  }
}
set names [lmap buffer $buffers { $buffer getName }]
if {[lindex $best 0] eq ""} {
  remove_buffers {*}$names
  puts [format "clock: tile pins on their leaves, tile registers %+.3f ns against the top's" [tile_offset]]
} else {
  foreach buffer $buffers {
    $buffer swapMaster [lindex $best 0]
  }
  set_dont_touch [get_cells $names]
  puts [format "clock: tile pins behind %s, tile registers %+.3f ns against the top's" \
    [[lindex $best 0] getName] [tile_offset]]
}

# SRAM clock pins
# The tree gives the SRAM clock pins leaves of their own, which can arrive
# after the pair read register behind its capture gate, and the SRAM read is
# the top's slowest path. A pair's SRAM clock pins can hang instead on one
# buffer fed from the capture gate's own clock input, which puts them ahead
# of the read register by the gate and its subtree.
if {$sram_clock_tap eq "capture_gate"} {
  set block [ord::get_db_block]
  set tap_master [[ord::get_db] findMaster $sram_clock_buffer]
  set pair_srams [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $sram_master && [regexp $sram_name_pattern [$inst getName] -> pair bank]} {
      dict lappend pair_srams $pair $inst
    }
  }
  set freed 0
  dict for {pair srams} $pair_srams {
    set gate [$block findInst [format $capture_gate_name $pair]]
    if {$gate eq "NULL"} {
      error "clock: no capture gate [format $capture_gate_name $pair]"
    }
    # A net that already has the fanout limit's loads gives the tap from its
    # driver's input, one level up the tree, and sram_clock_tap_levels takes
    # the tap that many levels further up from the first net with room.
    set source_net [[$gate findITerm $capture_gate_clock_pin] getNet]
    set climbs 0
    while {1} {
      set full [expr {[llength [lsearch -all [lmap load [$source_net getITerms] { $load isInputSignal }] 1]] >= $cts_max_fanout}]
      if {!$full && $climbs == $sram_clock_tap_levels} break
      if {!$full} {
        incr climbs
      }
      set driver [lsearch -inline -all -not [lmap load [$source_net getITerms] {
        expr {[$load isOutputSignal] ? [$load getInst] : ""}
      }] ""]
      if {[llength $driver] != 1 || [[lindex $driver 0] findITerm A] eq "NULL"} {
        error "clock: the capture gate of pair $pair hangs on a net without a buffer before it"
      }
      set source_net [[[lindex $driver 0] findITerm A] getNet]
    }
    puts "clock: pair $pair SRAM clock tap on [$source_net getName], $climbs levels above the first net with room"
    set tap [odb::dbInst_create $block $tap_master sram_clock_$pair]
    set tap_net [odb::dbNet_create $block sram_clock_net_$pair]
    $tap_net setSigType CLOCK
    [$tap findITerm A] connect $source_net
    [$tap findITerm X] connect $tap_net
    set x 0
    set y 0
    set pins 0
    foreach sram $srams {
      foreach pin_name {A_CLK A_BIST_CLK} {
        set iterm [$sram findITerm $pin_name]
        set old_net [$iterm getNet]
        $iterm disconnect
        $iterm connect $tap_net
        lassign [$iterm getAvgXY] found pin_x pin_y
        set x [expr {$x + $pin_x}]
        set y [expr {$y + $pin_y}]
        incr pins
        # a leaf buffer that drove only SRAM pins goes with them
        set loads [lsearch -all [lmap load [$old_net getITerms] { $load isInputSignal }] 1]
        if {![llength $loads] && ![llength [$old_net getBTerms]]} {
          foreach driver [$old_net getITerms] {
            if {[string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
              odb::dbInst_destroy [$driver getInst]
              incr freed
            }
          }
          if {![llength [$old_net getITerms]]} {
            odb::dbNet_destroy $old_net
          }
        }
      }
    }
    $tap setLocation [expr {$x / $pins}] [expr {$y / $pins}]
    $tap setPlacementStatus PLACED
  }
  set_dont_touch [get_cells sram_clock_*]
  puts "clock: SRAM clock pins of [dict size $pair_srams] pairs behind their capture gates' clock, $freed leaf buffers freed"
}
