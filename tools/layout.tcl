# extraction rules for estimates and extraction
proc use_extraction_rules {file} {
  set_extraction_rules_file $file
}

# port buffers kept by the later repairs
proc protect_port_buffers {} {
  set_opt_config -keep_port_buffers 1
}

# The tree builder spends skew on timing unless it is bounded.
proc build_clock_trees {cluster_size cluster_diameter max_skew} {
  clock_tree_synthesis -sink_clustering_size $cluster_size -sink_clustering_max_diameter $cluster_diameter \
    -max_skew $max_skew
}

# Setup, hold and limits on the extracted wires of the routed design. Every
# net is extracted exactly, since a quick estimate left a long load-word net
# 1% over its capacitance limit at the slow corner. A wire share above 0 puts
# that much more capacitance on the wires of paths near the target.
proc repair_routed_design {setup_margin hold_margin limit_margin rules wire_share} {
  set share {}
  if {$wire_share > 0.0} {
    lappend share -fill_share $wire_share
  }
  repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
    -design_args [list -cap_margin $limit_margin -slew_margin $limit_margin] \
    -extract_args [list -ext_model_file $rules -exact] {*}$share
}

# a buffer in front of the load pins, returned as its database instance
proc buffer_loads {cell pins name} {
  insert_buffer -buffer_cell $cell -load_pins $pins -buffer_name $name -net_name $name
}

# the instance of a timing pin
proc pin_instance {pin} {
  get_property $pin instance
}

# the centre of a database box, in database units
proc box_centre {box} {
  list [$box xCenter] [$box yCenter]
}

# Runs body in the caller for each shape of a routed wire, with the shape in
# the variable name. The shape object is reused from one shape to the next.
proc foreach_wire_shape {name wire body} {
  upvar 1 $name shape
  set shape [odb::dbShape]
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    uplevel 1 $body
  }
}
