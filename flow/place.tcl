# Placement stage

source $::env(FLOW_DIR)/read.tcl

read_db $::env(IN_DB)
read_sdc $::env(SDC_FILE)
set_wire_values
set_dont_use $::env(DONT_USE_CELLS)

# Buffer the ports of a hardened block, so the top sees one strong driver and one small load at each pin
if {$buffer_ports} {
  buffer_ports -inputs -outputs -buffer_cell $port_buffer_cell
}

# Place globally with timing
global_placement -timing_driven -density $place_density -pad_left 1 -pad_right 1

source $::env(FLOW_DIR)/scan_stitch.tcl

# Repair slew, capacitance and fanout; ports under case analysis too, so scan_en gets its tree
estimate_parasitics -placement
repair_design -case_ports

# Repair setup on the placed netlist, since the ports' long wires over the slices are buffered for slew alone
if {$place_repair_timing} {
  repair_timing -setup -setup_margin 0
}
detailed_placement
optimize_mirroring
check_placement -verbose

# Report and save
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns
set out $::env(STAGE_DIR)/$design
write_db $out.odb
write_def $out.def
write_verilog $out.v
