# Libraries and level settings

read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}

# Read one corner's libraries, the slow one unless a view names another
if {[info exists ::env(CORNER_LIBS)]} {
  set corner_libs $::env(CORNER_LIBS)
} else {
  set corner_libs $::env(LIBS_SLOW)
}
foreach lib [concat $corner_libs $::env(MACRO_LIBS_SLOW)] {
  read_liberty $lib
}

set design $::env(DESIGN)
source $::env(FLOW_DIR)/$design.tcl

# Set wire values for estimates
proc set_wire_values {} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5
}
