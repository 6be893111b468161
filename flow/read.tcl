# Libraries and level settings

source $::env(PNR_HOOKS)

read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}

# Pick the corners: one for reports and views, slow and fast where a stage repairs
if {[info exists ::env(TIMING_CORNERS)]} {
  set corners $::env(TIMING_CORNERS)
} elseif {[info exists ::env(CORNER)]} {
  set corners [list $::env(CORNER)]
} else {
  set corners slow
}

proc corner_files {corner} {
  set kit_libs [dict get {slow LIBS_SS typical LIBS_TT fast LIBS_FF} $corner]
  set macro_libs MACRO_LIBS_[string toupper $corner]
  if {![info exists ::env($macro_libs)]} {
    set macro_libs MACRO_LIBS_SLOW
  }
  concat $::env($kit_libs) $::env($macro_libs)
}

# Read each corner's libraries, the macros' last
if {[llength $corners] > 1} {
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [corner_files $corner] {
      read_liberty -corner $corner $lib
    }
  }
} else {
  foreach lib [corner_files [lindex $corners 0]] {
    read_liberty $lib
  }
}

set design $::env(DESIGN)
source $::env(FLOW_DIR)/$design.tcl

# Set wire values for estimates
proc set_wire_values {} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5
}

# Count what the router left, for the stage's report
proc count_router_violations {} {
  detailed_route -check_only -output_drc $::env(STAGE_DIR)/drc.rpt
  set violations [regexp -all -line {^\s*violation type} [read [open $::env(STAGE_DIR)/drc.rpt]]]
  puts "Router violations: $violations"
  set report [open $::env(STAGE_DIR)/drc_count.rpt w]
  puts $report "router_violations $violations"
  close $report
  return $violations
}
