# Final stage: fill, extraction and the routed netlist

source $::env(FLOW_DIR)/read.tcl

read_db $::env(IN_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set out $::env(STAGE_DIR)/$design

# Fill the rows; decaps stay out, because after routing they can break spacing to wires
filler_placement $fill_cells
global_connect
check_placement -verbose

# Save before extraction, which drops the router's patches
write_db $out.odb
write_def $out.def
write_verilog $out.v

# Extract the routed wires for timing and views
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $out.spef
