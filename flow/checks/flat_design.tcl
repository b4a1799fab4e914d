set corner [input CHECK_CORNER slow]
set mode [input CHECK_MODE func]
set top_module [input TOP_MODULE geneva_top]
set tile_module [input TILE_MODULE geneva_tile]
set top_netlist [input TOP_NETLIST build/$top_module/final.v]
set tile_netlist [input TILE_NETLIST build/$tile_module/final.v]
set top_spef [input TOP_SPEF build/$top_module/final.spef]
set tile_spef [input TILE_SPEF build/$tile_module/final.spef]
set sdc [input TOP_SDC constraints/geneva_top.$mode.sdc]
set tile_liberty [input TILE_LIBERTY ""]
set tiles {u_tile0 u_tile1 u_tile2 u_tile3}

if {$corner ni {slow fast} || $mode ni {func shift}} {
  puts "$check: FAIL, no corner $corner or mode $mode"
  exit 1
}
if {$tile_liberty eq ""} {
  require_files $check $top_netlist $tile_netlist $top_spef $tile_spef $sdc
} else {
  require_files $check $top_netlist $tile_liberty $top_spef $sdc
}

# The top's port budgets count from the register whose clock arrival is
# nearest the mean. Flat, that mean takes in the tiles' registers and picks one
# inside a tile, 0.065 ns off the top register that timing through the views
# picks at the fast corner in release 1.1. Every flat session reads a copy in
# which the budgets count from the clock's source instead, so that the
# reference does not depend on which registers the session can see. Note that
# port paths then read earlier than in the sign-off by that register's clock
# latency (0.6 ns at the fast corner, 1.6 ns at the slow one), while paths
# between registers do not move.
set channel [open $sdc]
set text [read $channel]
close $channel
set count [regsub -all {\[at_mean_arrival\s+(\w+)\]} $text {[list -clock \1]} text]
if {[regexp {mean_clock_arrival|at_mean_arrival} $text]} {
  puts "$check: FAIL, $sdc counts from a mean clock arrival in a form that cannot be moved to the clock source"
  exit 1
}
file mkdir $results/constraints
set copy $results/constraints/$check-$mode-$corner.sdc
set channel [open $copy w]
puts -nonewline $channel $text
close $channel
puts "$check: $count references to the mean clock arrival in $sdc count from the clock source in $copy"
set sdc $copy

set stdcell_liberty(slow) sg13g2_stdcell_slow_1p08V_125C.lib
set stdcell_liberty(fast) sg13g2_stdcell_fast_1p32V_m40C.lib
set sram_liberty(slow) RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib
set sram_liberty(fast) RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib
read_liberty $platform/lib/$stdcell_liberty($corner)
read_liberty $platform/lib/$sram_liberty($corner)

# each tile by its netlist under every instance, or by its timing view alone
if {$tile_liberty eq ""} {
  read_verilog $tile_netlist
} else {
  read_liberty $tile_liberty
}
read_verilog $top_netlist
link_design $top_module
set hierarchical [expr {$tile_liberty eq ""}]
foreach tile $tiles {
  set cell [get_cells -quiet $tile]
  if {[llength $cell] != 1 || [get_property $cell is_hierarchical] != $hierarchical} {
    puts "$check: FAIL, $tile is not linked to the tile's [expr {$hierarchical ? "netlist" : "timing view"}]"
    exit 1
  }
}

set capacitance [input CHECK_CAP_SCALE [dict get {slow 1.12 fast 0.88} $corner]]
read_spef [spread $top_spef $capacitance top]
if {$tile_liberty eq ""} {
  set tile_spef [spread $tile_spef $capacitance tile]
  foreach tile $tiles {
    read_spef -path $tile $tile_spef
  }
}

set ::clock_tree_built 1
read_sdc $sdc
puts "$check: $mode mode, $corner corner, capacitance x$capacitance, [llength [get_cells -hierarchical *]] cells"
report_parasitic_annotation
