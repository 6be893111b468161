# Cell counts by kind and threshold voltage

read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)

set block [ord::get_db_block]
array set by_vt {L 0 R 0 SL 0}
set cells 0
set flops 0
set gates 0
set macros 0
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    incr macros
    continue
  }
  incr cells
  set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
  if {[regexp {_ASAP7_75t_(SL|L|R)$} $name -> vt]} {
    incr by_vt($vt)
  }
  if {[string match DFF* $name] || [string match SDF* $name]} {
    incr flops
  }
  if {[string match ICG* $name]} {
    incr gates
  }
}

# Write the report
set report [open $::env(OUT) w]
puts $report [format "cells %d" $cells]
puts $report [format "cell_area_um2 %.1f" $area]
puts $report [format "flops %d" $flops]
puts $report [format "clock_gates %d" $gates]
puts $report [format "macros %d" $macros]
foreach vt {L R SL} {
  puts $report [format "vt_%s %d %.1f%%" $vt $by_vt($vt) [expr {100.0 * $by_vt($vt) / max($cells, 1)}]]
}
close $report
puts [read [open $::env(OUT)]]
