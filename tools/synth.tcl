# Synthesis of one level

set design  $::env(DESIGN)
set out_dir $::env(SYNTH_DIR)
set threads $::env(THREADS)

set_thread_count $threads

# Read slow-corner libraries, macros last
foreach lib $::env(LIBS_SLOW) {
  read_liberty $lib
}
foreach lib $::env(MACRO_LIBS_SLOW) {
  read_liberty $lib
}

# Bar cells without a scan twin, scan cells and all but one clock gate
set_dont_use $::env(DONT_USE_CELLS)

# Keep registers as written, so sign-off can pair them with the RTL
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Infer clock gates beside the instantiated ones, except on registers that a late input loads,
# since a gate's enable is due far earlier than a flop's data
set gating_options [list -cells $::env(CLOCK_GATE_CELL)]
if {[info exists ::env(UNGATED_REGISTERS)] && [llength $::env(UNGATED_REGISTERS)]} {
  lappend gating_options -except $::env(UNGATED_REGISTERS)
}
set_clock_gating {*}$gating_options

# Hardened blocks stay instances
set rtl_options [list -top $design]
foreach module $::env(BLACKBOXES) {
  lappend rtl_options -blackbox $module
}
read_rtl {*}$rtl_options {*}$::env(RTL_FILES)

read_sdc -read_dir $::env(SDC_HELPER_DIR) $::env(SDC_FILE)

synthesize -effort $::env(SYNTH_EFFORT)

report_results
report_cell_usage -flat > $out_dir/cell_usage.rpt
report_design_area > $out_dir/area.rpt
report_wns > $out_dir/timing.rpt
report_tns >> $out_dir/timing.rpt
report_checks -path_count 5 >> $out_dir/timing.rpt
write_netlist -flat $out_dir/$design.v
