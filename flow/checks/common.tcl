source tools/layout.tcl

proc input {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc require_files {check args} {
  foreach file $args {
    if {![file isfile $file] || [file size $file] == 0} {
      puts "$check: FAIL, $file is missing or empty"
      exit 1
    }
  }
}

set platform [input FLOW_HOME /opt/orfs/flow]/platforms/ihp-sg13g2

# a DEF needs the views, an .odb carries them
proc read_layout {check level database tile_lef} {
  if {[file extension $database] eq ".def"} {
    read_lef $::platform/lef/sg13g2_tech.lef
    read_lef $::platform/lef/sg13g2_stdcell.lef
    if {$level eq "top"} {
      require_files $check $tile_lef
      read_lef $::platform/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef
      read_lef $tile_lef
    }
    read_def $database
  } else {
    read_db $database
  }
}
set results [input CHECK_RESULTS build/checks]
file mkdir $results

# the extraction is nominal, so each corner takes the capacitance spread that the flow's own timing uses
proc spread {spef spread name} {
  if {$spread == 1.0} {
    return $spef
  }
  set channel [open $spef]
  set text [read $channel]
  close $channel
  if {![regsub {\*C_UNIT\s+1\s+PF} $text "*C_UNIT $spread PF" text]} {
    puts "$::check: FAIL, $spef has no *C_UNIT 1 PF line to scale"
    exit 1
  }
  file mkdir $::results/parasitics
  set copy $::results/parasitics/${name}_$::corner.spef
  set channel [open $copy w]
  puts -nonewline $channel $text
  close $channel
  return $copy
}
