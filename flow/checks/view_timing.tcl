set check compare-views
source flow/checks/common.tcl
set context [input CHECK_CONTEXT netlist]
set corner [input CHECK_CORNER slow]
set results $results/compare_views
file mkdir $results

if {$context ni {netlist model flat top} || $corner ni {slow typical fast}} {
  puts "$check: FAIL, no context $context or corner $corner"
  exit 1
}
set tile_liberty [input TILE_LIBERTY ""]
if {($context in {model top}) != ($tile_liberty ne "")} {
  puts "$check: FAIL, the $context context [expr {$tile_liberty eq "" ? "needs" : "takes no"}] tile timing view"
  exit 1
}

# the top with its tiles, by netlist or by view
if {$context in {flat top}} {
  source flow/checks/flat_design.tcl
}

# the tile alone, or its view in a wrapper with the same ports, under the tile's own constraints
if {$context in {netlist model}} {
  set tile_module [input TILE_MODULE geneva_tile]
  set tile_netlist [input TILE_NETLIST build/$tile_module/final.v]
  set tile_spef [input TILE_SPEF build/$tile_module/final.spef]
  set sdc [input TILE_SDC constraints/geneva_tile.func.sdc]
  require_files $check $tile_netlist $sdc {*}[expr {$context eq "netlist" ? $tile_spef : $tile_liberty}]
  set stdcell_liberty [dict get {slow sg13g2_stdcell_slow_1p08V_125C.lib typical sg13g2_stdcell_typ_1p20V_25C.lib
    fast sg13g2_stdcell_fast_1p32V_m40C.lib} $corner]
  read_liberty $platform/lib/$stdcell_liberty

  if {$context eq "netlist"} {
    read_verilog $tile_netlist
    link_design $tile_module
    read_spef [spread $tile_spef [dict get {slow 1.12 typical 1.0 fast 0.88} $corner] tile]
  } else {
    read_liberty $tile_liberty
    set channel [open $tile_netlist]
    set text [read $channel]
    close $channel
    set declarations [regexp -all -inline -line {^\s*(input|output)\s+(\[\d+:\d+\]\s*)?(\w+)\s*;} $text]
    if {![llength $declarations]} {
      puts "$check: FAIL, no port declaration in $tile_netlist"
      exit 1
    }
    set names {}
    set lines {}
    set connections {}
    foreach {line direction range name} $declarations {
      lappend names $name
      lappend lines "  $direction $range$name;"
      lappend connections ".$name\($name\)"
    }
    set wrapper $results/${tile_module}_model.v
    set channel [open $wrapper w]
    puts $channel "module ${tile_module}_model ([join $names {, }]);"
    puts $channel [join $lines \n]
    puts $channel "  $tile_module u_tile ([join $connections {, }]);"
    puts $channel "endmodule"
    close $channel
    read_verilog $wrapper
    link_design ${tile_module}_model
  }
  set ::clock_tree_built 1
  read_sdc $sdc
}

# the functional mode's tables keep their plain names; shift mode's, at the top only, name the mode
set mode [input CHECK_MODE func]
if {$mode ni {func shift} || ($mode eq "shift" && $context ni {flat top})} {
  puts "$check: FAIL, no $mode mode in the $context context"
  exit 1
}
set table_file $results/[expr {$mode eq "func" ? "$context-$corner" : "$context-$mode-$corner"}].tsv
set table [open $table_file w]
proc row {instance pin kind value} {
  if {$value ne "-"} {
    set value [format %.4f $value]
  }
  puts $::table [join [list $::context $::corner $instance $pin $kind $value] \t]
}

proc worst_path {side args} {
  lindex [find_timing_paths {*}$args -path_delay $side -group_path_count 1 -endpoint_path_count 1] 0
}

# At the tile's own ports the figures are times against the clock edge at
# its clock port: the latest and earliest arrival that an input may have, and
# the latest and earliest arrival at an output. They do not depend on where
# the input and output delays are referenced, which differs between the
# netlist and the view.
if {$context in {netlist model}} {
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name eq "clk_core"} continue
    if {[get_property $port direction] eq "input"} {
      set path [worst_path max -from $port]
      row - $name setup_required [expr {$path eq "" ? "-" :
        [get_property [lindex [get_property $path points] 0] arrival] + [get_property $path slack]}]
      set path [worst_path min -from $port]
      row - $name hold_required [expr {$path eq "" ? "-" :
        [get_property [lindex [get_property $path points] 0] arrival] - [get_property $path slack]}]
    } else {
      foreach side {max min} {
        set path [worst_path $side -to $port]
        row - $name output_$side [expr {$path eq "" ? "-" : [get_property [lindex [get_property $path points] end] arrival]}]
      }
    }
  }
}

# At the top the paths through each tile pin are the same outside the tile, so slacks compare directly.
if {$context in {flat top}} {
  foreach tile $tiles {
    foreach pin [get_pins $tile/*] {
      set name [get_name $pin]
      if {$name eq "clk_core"} continue
      set prefix [expr {[get_property $pin direction] eq "input" ? "" : "output_"}]
      foreach side {max min} kind {setup hold} {
        set path [worst_path $side -through $pin]
        row $tile $name $prefix${kind}_slack [expr {$path eq "" ? "-" : [get_property $path slack]}]
      }
    }
  }
}

# clock arrival at the registers in the netlists, and at the clock pin with its slew for the views
proc registers {prefix} {
  set late {}
  set early {}
  foreach pin [all_registers -clock clk_core -edge_triggered -clock_pins] {
    if {![string match $prefix* [get_full_name $pin]]} continue
    set instance [pin_instance $pin]
    if {[get_property $instance is_macro] || [get_property $instance is_memory]} continue
    lappend late [get_property $pin arrival_max_rise]
    lappend early [get_property $pin arrival_min_rise]
  }
  if {![llength $late]} {
    puts "$::check: FAIL, no clk_core register under '$prefix'"
    exit 1
  }
  return [list [tcl::mathfunc::max {*}$late] [tcl::mathfunc::min {*}$early]]
}

proc clock_pin {instance pin} {
  set pin [get_pins $pin]
  row $instance clk_core pin_late [get_property $pin arrival_max_rise]
  row $instance clk_core pin_early [get_property $pin arrival_min_rise]
  row $instance clk_core pin_slew_late [get_property $pin slew_max_rise]
  row $instance clk_core pin_slew_early [get_property $pin slew_min_rise]
}

switch $context {
  netlist {
    lassign [registers ""] late early
    row - clk_core registers_late $late
    row - clk_core registers_early $early
  }
  model {
    clock_pin - u_tile/clk_core
  }
  flat {
    foreach tile $tiles {
      lassign [registers $tile/] late early
      row $tile clk_core registers_late $late
      row $tile clk_core registers_early $early
    }
  }
  top {
    foreach tile $tiles {
      clock_pin $tile $tile/clk_core
    }
  }
}
close $table
puts "$check: $context context, $mode mode, $corner corner, table $table_file"
