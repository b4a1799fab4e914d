source flow/common/setup.tcl

read_libraries
read_verilog $results/1_synth.v
link_design $design
read_constraints

# die, rows, tracks and pins of the level
if {[info exists floorplan_script]} {
  source $floorplan_script
} else {
  source flow/$level/floorplan.tcl
}

save_stage 2_floorplan
