# Hold buffer trim on a routed level

source $::env(FLOW_DIR)/read.tcl

read_db $::env(IN_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_wire_values
read_spef $::env(PARASITICS)

set block [ord::get_db_block]
set corner [lindex $corners 0]
set list_file $::env(STAGE_DIR)/hold_trim.list

# Delay of a buffer from its input to its output, the larger edge, in ps
proc buffer_delay {name side} {
  set from [get_pins $name/A]
  set to [get_pins $name/Y]
  set worst 0.0
  foreach edge {rise fall} {
    set delay [expr {([$to arrival $edge $side] - [$from arrival $edge $side]) * 1e12}]
    set worst [expr {max($worst, $delay)}]
  }
  return $worst
}

# List at the slow corner: the repair's hold buffers on paths short of setup, with what each costs there
if {$::env(TRIM_STEP) eq "list"} {
  if {$corner ne "slow"} {
    error "hold_trim: list at the slow corner, not $corner"
  }
  set handle [open $list_file w]
  set listed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match hold* $name] || ![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set slack [expr {[[get_pins $name/Y] slack max] * 1e12}]
    if {$slack >= $trim_setup_below} {
      continue
    }
    puts $handle [format "%s %.2f %.2f" $name $slack [buffer_delay $name max]]
    incr listed
  }
  close $handle
  puts "Hold trim: $listed hold buffers on paths under $trim_setup_below ps of setup slack"
  exit
}

# Remove at the fast corner, where hold decides: the buffers that cost most at the slow corner first, each
# while the hold slack through it stays above the routed hold margin without it. Timing follows each removal,
# and a joined net has only its pins' load until it is extracted again, so later buffers on the same path see
# the loss.
if {$corner ne "fast"} {
  error "hold_trim: remove at the fast corner, not $corner"
}
set listed {}
set handle [open $list_file r]
foreach line [split [string trim [read $handle]] "\n"] {
  if {$line eq ""} {
    continue
  }
  if {[scan $line "%s %f %f" name slack cost] != 3} {
    error "hold_trim: cannot read '$line' in $list_file"
  }
  lappend listed [list $name $cost]
}
close $handle

set_routing_layers -signal ${route_min_layer}-${max_signal_layer} -clock ${clock_min_layer}-${max_signal_layer}
set_global_routing_layer_adjustment ${route_min_layer}-${max_signal_layer} $routing_adjustment
global_route -start_incremental

set removed {}
set joined {}
set report [open $::env(STAGE_DIR)/hold_trim.rpt w]
foreach item [lsort -real -decreasing -index 1 $listed] {
  lassign $item name cost
  set hold [expr {[[get_pins $name/Y] slack min] * 1e12}]
  set delay [buffer_delay $name min]
  if {$hold - $delay < $routed_hold_margin} {
    continue
  }
  set inst [$block findInst $name]
  lappend joined [[[$inst findITerm A] getNet] getName] [[[$inst findITerm Y] getNet] getName]
  remove_buffers [list $name]
  lappend removed $name
  puts $report [format "removed %s: %.1f ps at the slow corner, %.1f ps at the fast, hold slack %.1f ps before" \
    $name $cost $delay $hold]
}
puts $report "listed [llength $listed]"
puts $report "removed [llength $removed]"
close $report
puts "Hold trim: [llength $removed] of [llength $listed] listed hold buffers removed"

# Route the joined nets again
foreach name [lsort -unique $joined] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route -output_drc $::env(STAGE_DIR)/drc.rpt -bottom_routing_layer $route_min_layer \
  -top_routing_layer $max_signal_layer -verbose 1

set violations [count_router_violations]

write_db $::env(STAGE_DIR)/$design.odb
write_def $::env(STAGE_DIR)/$design.def
write_verilog $::env(STAGE_DIR)/$design.v
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(STAGE_DIR)/$design.spef

# Stop the flow on any violation the router leaves
if {$violations > 0} {
  error "detailed routing left $violations violations, listed in $::env(STAGE_DIR)/drc.rpt"
}
