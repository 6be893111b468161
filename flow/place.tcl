# Placement stage

source $::env(FLOW_DIR)/read.tcl

read_db $::env(IN_DB)
read_sdc $::env(SDC_FILE)
set_wire_values
set_dont_use $::env(DONT_USE_CELLS)
repair_options

# Buffer the ports of a hardened block, so the top sees one strong driver and one small load at each pin
if {$buffer_ports} {
  buffer_ports -inputs -outputs -buffer_cell $port_buffer_cell
}

# Buffer the named ports of the top at their pins; the root-port links get theirs from repair in the spine,
# since no row lies under their pins
foreach port [get_ports -quiet $buffered_ports] {
  set name [get_full_name $port]
  set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
  set dbu [[ord::get_db_block] getDefUnits]
  set stem [string map {[ _ ] {}} $name]
  insert_buffer -buffer_cell $port_buffer_cell -net [get_nets -of_objects $port] \
    -location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]] \
    -buffer_name ${stem}_port -net_name ${stem}_port_net
}

# Fix the first clock gates on the second row under the pins that they serve, in the fastest Vt
if {[llength $clock_entry_gates]} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set row_y [expr {[[$block getCoreArea] yMax] - 2 * round($row_height * $dbu)}]
  foreach row [$block getRows] {
    if {[lindex [$row getOrigin] 1] == $row_y} {
      set row_orient [$row getOrient]
    }
  }
  foreach {name pin} $clock_entry_gates {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "no clock gate $name"
    }
    $inst swapMaster [[ord::get_db] findMaster $clock_entry_gate_cell]
    set pin_box [[lindex [[$block findBTerm $pin] getBPins] 0] getBBox]
    set site [[$inst getMaster] getSite]
    set step [$site getWidth]
    set x [expr {round(([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $step) * $step}]
    $inst setOrient $row_orient
    $inst setLocation $x $row_y
    $inst setPlacementStatus FIRM
    puts [format "Clock gate %s fixed at %.3f %.3f under %s" $name [expr {$x / double($dbu)}] [expr {$row_y / double($dbu)}] $pin]
  }
}

# Place globally with timing
global_placement -timing_driven -density $place_density -pad_left 1 -pad_right 1

source $::env(FLOW_DIR)/scan_stitch.tcl

# One strong buffer for each link that crosses a slice
if {[info exists link_ports] && [llength $link_ports]} {
  source $::env(FLOW_DIR)/links.tcl
}

# Repair slew, capacitance and fanout; ports under case analysis too, so scan_en gets its tree
estimate_parasitics -placement
repair_design -case_ports

# Repair setup on the placed netlist, since the ports' long wires over the slices are buffered for slew alone
if {$place_repair_timing} {
  repair_timing -setup -setup_margin 0
}
detailed_placement
optimize_mirroring
check_placement -verbose

# Report and save
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns
set out $::env(STAGE_DIR)/$design
write_db $out.odb
write_def $out.def
write_verilog $out.v
