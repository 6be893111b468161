# Timing and utilization report of a saved stage

source $::env(FLOW_DIR)/read.tcl
source $::env(FLOW_DIR)/clock_report.tcl

read_db $::env(IN_DB)
set ::clock_tree_built [expr {[info exists ::env(CLOCK_TREE_BUILT)] && $::env(CLOCK_TREE_BUILT)}]
read_sdc $::env(SDC_FILE)
set_wire_values

# Take the wires from extraction, the global routes or the placement
set parasitics placement
if {[info exists ::env(PARASITICS)]} {
  set parasitics $::env(PARASITICS)
}
switch $parasitics {
  placement {
    estimate_parasitics -placement
  }
  global_routing {
    estimate_parasitics -global_routing
  }
  default {
    read_spef $parasitics
  }
}

set mode $::env(SIGNOFF_MODE)
set corner [lindex $corners 0]
set name ${mode}_$corner
set report [open $::env(STAGE_DIR)/timing_$name.rpt w]

# Sum areas the way the floorplan defines utilization: taps and buffers in, macros out of the core
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
set std_area 0.0
set macro_area 0.0
set cells 0
set taps 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} {
    continue
  }
  set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set std_area [expr {$std_area + $area}]
    incr cells
    if {[$master getType] eq "CORE_WELLTAP"} {
      incr taps
    }
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
}
puts $report [format "mode %s, corner %s, wires from %s" $mode $corner [file tail $parasitics]]
puts $report [format "cells %d (taps %d)" $cells $taps]
puts $report [format "slvt %d cells, %.1f%% of all but taps" $slvt [expr {100.0 * $slvt / max($cells - $taps, 1)}]]
puts $report [format "core %.1f um2, macros %.1f um2, standard cells %.1f um2" $core_area $macro_area $std_area]
puts $report [format "standard-cell utilization %.1f%%" [expr {100 * $std_area / ($core_area - $macro_area)}]]
puts $report [format "utilization with macros %.1f%%" [expr {100 * ($std_area + $macro_area) / $core_area}]]
puts $report [format "wns %.1f ps" [worst_slack -max]]
puts $report [format "tns %.1f ps" [total_negative_slack -max]]
puts $report [format "hold wns %.1f ps" [worst_slack -min]]
close $report

puts [read [open $::env(STAGE_DIR)/timing_$name.rpt]]

# Write the worst paths and electrical misses
report_checks -path_delay max -group_path_count 20 -format end > $::env(STAGE_DIR)/ends_$name.rpt
report_checks -path_delay min -group_path_count 20 -format end > $::env(STAGE_DIR)/hold_ends_$name.rpt
report_checks -path_delay max -group_path_count 3 -fields {slew capacitance fanout} -digits 1 > $::env(STAGE_DIR)/paths_$name.rpt
report_checks -path_delay min -group_path_count 3 -fields {slew capacitance fanout} -digits 1 > $::env(STAGE_DIR)/hold_paths_$name.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(STAGE_DIR)/electrical_$name.rpt

# Write the clock tree and the root gate's enable path
if {$::clock_tree_built} {
  report_clock_structure $::env(STAGE_DIR)/clock_$name.rpt
  report_root_enable $::env(STAGE_DIR)/root_enable_$name.rpt
}
