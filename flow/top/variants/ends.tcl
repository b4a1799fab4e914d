# run geneva16-06: no cells in the first and last 30 um of each pair strip
source flow/top/variants/first.tcl
set strip_end_keepout 30.0
