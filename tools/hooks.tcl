# Commands of the place-and-route tool that the flow calls by its own names

# Repair setup and hold on the routed database, extracting and rerouting between rounds
proc routed_repair {setup_margin hold_margin min_layer max_layer} {
  repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules] \
    -route_args [list -bottom_routing_layer $min_layer -top_routing_layer $max_layer]
}

# Let setup repair spend area where a level has room, and close the ends within reach when the worst is missed
proc repair_options {} {
  if {[info exists ::repair_area_per_period]} {
    set_opt_config -area_per_period $::repair_area_per_period -close_reachable 1
  }

  # Keep a buffer at every port, which repairs would otherwise take out where it does not pay for itself
  if {[info exists ::keep_port_buffers] && $::keep_port_buffers} {
    set_opt_config -keep_port_buffers 1
  }
}
