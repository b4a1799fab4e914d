source flow/common/setup.tcl
set ::clock_tree_built 1

# a metal-only ECO hands over its spliced DEF, which stays the final one
if {[info exists ::env(FINISH_DEF)]} {
  read_libraries
  read_def $::env(FINISH_DEF)
  read_constraints
} else {
  load_stage $routed_stage
}

check_placement
check_antennas -report_file $reports/final_antennas.rpt
drt::check_drc -output_file $reports/final_drc.rpt

# The database and DEF go out before extraction, which drops the router's patches.
save_stage final
if {![info exists ::env(FINISH_DEF)]} {
  write_def $results/final.def
}
write_verilog $results/final.v

extract_parasitics -ext_model_file $rc_rules
write_spef $results/final.spef
read_spef $results/final.spef

report_stage final
report_clock_skew > $reports/final_skew.rpt
report_clock_min_period > $reports/final_period.rpt

# open items for the CI gate, one per line
check_setup -verbose > $reports/final_check_setup.rpt

set block [ord::get_db_block]
set unrouted [open $reports/final_unrouted.rpt w]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  if {[$net getWire] eq "NULL"} {
    puts $unrouted [$net getName]
  }
}
close $unrouted

set supply [open $reports/final_supply.rpt w]
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      puts $supply "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
close $supply
