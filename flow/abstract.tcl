# Slice views for the top: abstract and one corner's timing model

source $::env(FLOW_DIR)/read.tcl

read_db $::env(IN_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
read_spef $::env(SPEF)

set corner [lindex $corners 0]
if {$corner eq "slow"} {
  write_abstract_lef -bloat_factor $abstract_bloat_factor $::env(STAGE_DIR)/$design.lef

  # The registers' mean arrival with no driver at the clock pin, as at the top, where a trunk buffer
  # drives it; the top balances its branches to this, which is 7 ps less than with the SDC's driver
  source $::env(FLOW_DIR)/clock_report.tcl
  report_clock_structure $::env(STAGE_DIR)/clock_$corner.rpt
}
write_timing_model -library_name ${design}_$corner $::env(STAGE_DIR)/${design}_$corner.lib
