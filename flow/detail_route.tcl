# Detailed route stage

source $::env(FLOW_DIR)/read.tcl

read_db $::env(IN_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_wire_values
set_dont_use $::env(DONT_USE_CELLS)
set out $::env(STAGE_DIR)/$design

set_routing_layers -signal ${route_min_layer}-${max_signal_layer} -clock ${clock_min_layer}-${max_signal_layer}
set_global_routing_layer_adjustment ${route_min_layer}-${max_signal_layer} $routing_adjustment
foreach {nets layers} $net_layers {
  set_net_routing -layers $layers [get_nets $nets]
}

# Route the guides of the last stage; route again if the database holds none
if {[catch {estimate_parasitics -global_routing}]} {
  puts "No global routes in [file tail $::env(IN_DB)], routing them again"
  global_route -allow_congestion
}

# Route in detail and count what is left
detailed_route -output_drc $::env(STAGE_DIR)/drc.rpt -bottom_routing_layer $route_min_layer \
  -top_routing_layer $max_signal_layer -verbose 1
# Balance the hardened blocks' clock branches on extracted wires, and route what that changed
if {[llength $clock_blocks]} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $::env(STAGE_DIR)/balance.spef
  read_spef $::env(STAGE_DIR)/balance.spef
  source $::env(FLOW_DIR)/block_balance.tcl
  if {$balance_changed} {
    detailed_route -output_drc $::env(STAGE_DIR)/drc_balance.rpt -bottom_routing_layer $route_min_layer \
      -top_routing_layer $max_signal_layer -verbose 1
  }
}

# Repair setup and hold on the extracted routes, with the test controls free as after the tree
foreach port $repair_free_ports {
  unset_case_analysis [get_ports $port]
}
repair_options
routed_repair $routed_setup_margin $routed_hold_margin $route_min_layer $max_signal_layer

set violations [count_router_violations]

# Save before extraction, which drops the router's patches
write_db $out.odb
write_def $out.def
write_verilog $out.v

# Extract the routes for the stage's reports
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $out.spef

# Stop the flow on any violation the router leaves
if {$violations > 0} {
  error "detailed routing left $violations violations, listed in $::env(STAGE_DIR)/drc.rpt"
}
