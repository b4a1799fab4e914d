# run geneva16-06: no BIST write repeater west of its strip's middle
source flow/top/variants/first.tcl
set bist_repeater_reach 0.5
