source flow/common/setup.tcl
set mode $::env(MODE)

# The constraints name the clock pin of a register near the mean arrival as
# the reference of every port budget. Writing them out from the final
# database puts that pin in by name, so the file needs no helper to be read.
read_libraries slow
read_db $results/final.odb
set ::clock_tree_built 1
read_sdc [string map [list .func. .$mode.] $sdc]
write_sdc -digits 4 $::env(HANDOFF_SDC)
