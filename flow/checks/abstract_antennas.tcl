set check abstract-antennas
source flow/checks/common.tcl
source flow/common/pin_antennas.tcl

set level [input CHECK_LEVEL tile]
set database [input CHECK_DATABASE build/geneva_$level/final.odb]
set abstract [input CHECK_ABSTRACT build/geneva_$level/views/geneva_$level.lef]
set tile_lef [input TILE_LEF build/geneva_tile/views/geneva_tile.lef]
require_files $check $database $abstract

read_layout $check $level $database $tile_lef

set channel [open $abstract]
set text [read $channel]
close $channel

file mkdir $results/abstract_antennas
if {[catch {check_pin_antennas $text $results/abstract_antennas/$level.rpt} message]} {
  puts "$check: FAIL, $level level: $message"
  exit 1
}
puts "$check: PASS, $level level"
