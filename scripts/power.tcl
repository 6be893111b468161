# Standard-cell power of one level from a run's activity

# Read typical-corner cells and the SRAM views, which have one corner only
foreach lib $::env(LIBS_TT) {
  read_liberty $lib
}
foreach lib $::env(MACRO_LIBS) {
  read_liberty $lib
}

read_verilog $::env(NETLIST)
link_design $::env(DESIGN)

set ::env(SIGNOFF_MODE) func
read_sdc $::env(SDC)

if {$::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
}

read_saif -scope $::env(ACTIVITY_SCOPE) $::env(ACTIVITY)
report_activity_annotation

puts "POWER_REPORT begin"
report_power -digits 6
puts "POWER_REPORT end"
