# Global route stage

source $::env(FLOW_DIR)/read.tcl

read_db $::env(IN_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_wire_values
set_dont_use $::env(DONT_USE_CELLS)
repair_options
set out $::env(STAGE_DIR)/$design

# Keep signals within the level's layers; M8 and M9 above them carry power only
set_routing_layers -signal ${route_min_layer}-${max_signal_layer} -clock ${clock_min_layer}-${max_signal_layer}
set_global_routing_layer_adjustment ${route_min_layer}-${max_signal_layer} $routing_adjustment
foreach {nets layers} $net_layers {
  set_net_routing -layers $layers [get_nets $nets]
}

# Route, then judge congestion and timing on the routes
global_route -congestion_report_file $::env(STAGE_DIR)/congestion.rpt -allow_congestion
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

# Repair on the routes, with the test controls free as after the tree
foreach port $repair_free_ports {
  unset_case_analysis [get_ports $port]
}
repair_design
repair_timing -setup -setup_margin $setup_margin
if {$hold_repair_before_route} {
  repair_timing -hold -hold_margin $hold_margin
}
detailed_placement
check_placement -verbose

# Route the repaired netlist again
global_route -congestion_report_file $::env(STAGE_DIR)/congestion.rpt -allow_congestion
estimate_parasitics -global_routing
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
write_db $out.odb
write_def $out.def
write_verilog $out.v
