set check clock-tree
source flow/checks/common.tcl
source flow/checks/flat_design.tcl

# insertion and skew both take the late arrival of the rising edge; early
# against late would add the derate spread of the whole tree to the skew
set registers 0
set tile_registers 0
foreach pin [all_registers -clock clk_core -edge_triggered -clock_pins] {
  set instance [pin_instance $pin]
  if {[get_property $instance is_macro] || [get_property $instance is_memory]} continue
  set arrival [get_property $pin arrival_max_rise]
  set name [get_full_name $pin]
  incr registers
  if {$registers == 1 || $arrival > $latest} {
    set latest $arrival
    set latest_pin $name
  }
  if {$registers == 1 || $arrival < $earliest} {
    set earliest $arrival
  }
  if {![regexp {^u_tile[0-3]/} $name]} continue
  incr tile_registers
  if {$tile_registers == 1 || $arrival > $tile_latest} {
    set tile_latest $arrival
    set tile_latest_pin $name
  }
  if {$tile_registers == 1 || $arrival < $tile_earliest} {
    set tile_earliest $arrival
    set tile_earliest_pin $name
  }
}
if {!$tile_registers} {
  puts "$check: FAIL, no clk_core register found in the tiles"
  exit 1
}

set skew [expr {$tile_latest - $tile_earliest}]
puts [format "%s: %d clk_core registers, insertion %.3f to %.3f ns, latest at %s" \
  $check $registers $earliest $latest $latest_pin]
puts [format "%s: %d tile registers, arrival %.3f to %.3f ns, skew %.3f ns" \
  $check $tile_registers $tile_earliest $tile_latest $skew]
puts "$check: earliest tile register $tile_earliest_pin, latest $tile_latest_pin"

file mkdir $results/clock_tree
set table [open $results/clock_tree/$corner.tsv w]
puts $table [join [list $corner $registers [format %.3f $earliest] [format %.3f $latest] $tile_registers \
  [format %.3f $tile_earliest] [format %.3f $tile_latest] [format %.3f $skew] $latest_pin] \t]
close $table
report_clock_latency -clocks clk_core -digits 3 > $results/clock_tree/$corner.rpt
