# Slice views for the top: abstract and one corner's timing model

source $::env(FLOW_DIR)/read.tcl

read_db $::env(IN_DB)
read_sdc $::env(SDC_FILE)
set_wire_values
estimate_parasitics -placement

set corner $::env(VIEW_CORNER)
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(STAGE_DIR)/$design.lef
}
write_timing_model -library_name ${design}_$corner $::env(STAGE_DIR)/${design}_$corner.lib
