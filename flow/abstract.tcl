# Slice views for the top: abstract and one corner's timing model

source $::env(FLOW_DIR)/read.tcl

read_db $::env(IN_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
read_spef $::env(SPEF)

set corner [lindex $corners 0]
if {$corner eq "slow"} {
  write_abstract_lef -bloat_factor $abstract_bloat_factor $::env(STAGE_DIR)/$design.lef
}
write_timing_model -library_name ${design}_$corner $::env(STAGE_DIR)/${design}_$corner.lib
