# the derivative's sizes, timed at the grade's period
source flow/tile/geneva16.tcl
