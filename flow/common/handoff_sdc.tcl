source flow/common/setup.tcl

# The constraints name the clock pin of a register near the mean arrival as
# the reference of every port budget. Written out from the final database,
# they carry that pin by name and can be read without the sign-off's Tcl
# file. The worst slacks at the slow corner are printed so that the written
# file can be checked against its source.
read_libraries slow
read_db $results/final.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_SOURCE)
read_spef $results/views/${design}_slow.spef
puts [format "handoff slacks: setup %.4f hold %.4f" [worst_slack -max] [worst_slack -min]]

if {[info exists ::env(SDC_WRITE)]} {
  write_sdc -digits 4 $::env(SDC_WRITE)
}
