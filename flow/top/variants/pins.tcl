# run geneva16-03: each BIST write repeater beside the pins that it drives
source flow/top/variants/mouths.tcl
set bist_repeater_place pins
