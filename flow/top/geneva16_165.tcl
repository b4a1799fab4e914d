# the derivative's settings, timed at the grade's period
source flow/top/geneva16.tcl
