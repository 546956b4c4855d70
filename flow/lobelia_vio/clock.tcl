# Lobelia-VIO clock trees

# Controllers beside their clock pins
foreach {controller port inward} $clock_controllers {
  place_controller $controller $port $inward $controller_inset
}
detailed_placement

# The tree's wires are estimated on M5, where they will be routed, not with the platform's average clock wire.
set_wire_rc -clock -layer $clock_wire_layer

# Trees on the registers alone
# The tree builder would put the SRAMs on a macro tree of their own, clocked apart from their registers, so their
# clock pins are taken off and hung on the nearest leaf of the register tree afterwards.
set detached_macros [detach_macro_clocks]
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -max_skew $clock_skew_budget \
  -max_slew $clock_slew_budget -sink_clustering_size $clock_leaf_sinks
attach_macro_clocks $detached_macros $clock_macro_leaf_buffer $clock_macro_leaf_reach
hold_leaf_buffers_in_regions

# Each controller and its own flops behind one buffer at the pin
foreach {controller port inward} $clock_controllers {
  lassign [[controller_mux $controller] getLocation] x y
  unbuffer_port_net $port $clock_root_buffer [list [microns $x] [microns $y]]
}
detailed_placement

# Insertion to the specification's mean, by delay at each root, so that skew and the repairs below see the final tree
estimate_parasitics -placement
foreach {controller port inward} $clock_controllers {
  raise_insertion $controller $port $insertion_corner $insertion_aim $root_delay_cell
}
detailed_placement
report_cts
