# run geneva16-06: each spare tie cell ahead of the cells that it ties
source flow/top/variants/first.tcl
set spare_tie_place beside
