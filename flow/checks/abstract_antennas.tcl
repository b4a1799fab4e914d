set check abstract-antennas
source flow/checks/common.tcl
source flow/common/pin_antennas.tcl

set level [input CHECK_LEVEL tile]
set database [input CHECK_DATABASE build/geneva_$level/final.odb]
set abstract [input CHECK_ABSTRACT build/geneva_$level/views/geneva_$level.lef]
set tile_lef [input TILE_LEF build/geneva_tile/views/geneva_tile.lef]
require_files $check $database $abstract

# a DEF needs the views, an .odb carries them
if {[file extension $database] eq ".def"} {
  read_lef $platform/lef/sg13g2_tech.lef
  read_lef $platform/lef/sg13g2_stdcell.lef
  if {$level eq "top"} {
    require_files $check $tile_lef
    read_lef $platform/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef
    read_lef $tile_lef
  }
  read_def $database
} else {
  read_db $database
}

set channel [open $abstract]
set text [read $channel]
close $channel

file mkdir $results/abstract_antennas
if {[catch {check_pin_antennas $text $results/abstract_antennas/$level.rpt} message]} {
  puts "$check: FAIL, $level level: $message"
  exit 1
}
puts "$check: PASS, $level level"
