# mouth capacity for the router
# set up once the cells are placed, so that the placer still sees the mouths
# as full as before and packs no more logic into the strips
source flow/top/mouth_stacks.tcl
puts "groute: [remove_mouth_stacks] shapes of rail stacks taken out of the pair mouths"
check_power_grid -net VDD
check_power_grid -net VSS
