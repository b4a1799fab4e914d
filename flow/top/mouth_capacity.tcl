# mouth capacity for the router
# set up once the cells are placed, so that the placer still sees the mouths
# as full as before and packs no more logic into the strips
source flow/top/mouth_stacks.tcl
puts "groute: [remove_mouth_stacks] shapes of rail stacks taken out of the pair mouths"
check_power_grid -net VDD
check_power_grid -net VSS

# Metal3 and Metal5 carry the mouths and hold few pins, so the router keeps
# no reserve on them once the cells are placed
foreach {layer value} $groute_layer_adjustment {
  set_global_routing_layer_adjustment $layer $value
}
