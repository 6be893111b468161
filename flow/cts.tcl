# Clock tree stage

source $::env(FLOW_DIR)/read.tcl
source $::env(FLOW_DIR)/clock_report.tcl

read_db $::env(IN_DB)
read_sdc $::env(SDC_FILE)
set_wire_values
set_dont_use $::env(DONT_USE_CELLS)
repair_options

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set out $::env(STAGE_DIR)/$design

# Take the SRAM clock pins off the tree; they are hung on the register tree once it stands
set hung_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $clock_hung_macros} {
    continue
  }
  set iterm [$inst findITerm $macro_clock_pin]
  lappend hung_clocks [list $inst [$iterm getNet]]
  $iterm disconnect
}
puts "Clock pins of [llength $hung_clocks] macros taken off the tree"

# Take the hardened blocks' clock pins off the tree too; each column of blocks gets its own branch later
set block_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $clock_blocks} {
    continue
  }
  set iterm [$inst findITerm $block_clock_pin]
  lappend block_clocks [list $inst [$iterm getNet]]
  $iterm disconnect
}
puts "Clock pins of [llength $block_clocks] hardened blocks taken off the tree"

# Build the tree
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers \
  -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter \
  -max_slew $cts_max_slew -max_skew $cts_max_skew -distance_between_buffers $cts_buffer_distance

# Nets of a tree below a net, through its buffers and inverters but not its gates, that reach flops
proc register_leaves {net} {
  set leaves {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    set has_flop 0
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set cell [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|CKINV)} $cell]} {
        set next [[$inst findITerm Y] getNet]
        if {$next ne "NULL"} {
          lappend queue $next
        }
      } elseif {[string match SDF* $cell] || [string match DFF* $cell]} {
        set has_flop 1
      }
    }
    if {$has_flop} {
      lappend leaves $current
    }
  }
  return $leaves
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# Hang each SRAM clock pin on a buffer of its own beside the nearest leaf buffer of its clock's register tree,
# because the pin loads like dozens of flops and would slow that leaf's edges
set count 0
foreach item $hung_clocks {
  lassign $item inst net
  set iterm [$inst findITerm $macro_clock_pin]
  set box [$iterm getBBox]
  set px [expr {([$box xMin] + [$box xMax]) / 2}]
  set py [expr {([$box yMin] + [$box yMax]) / 2}]
  set best NULL
  set best_distance inf
  foreach leaf [register_leaves $net] {
    set driver [driver_of $leaf]
    if {$driver eq "NULL" || ![regexp {^BUF} [[$driver getMaster] getName]]} {
      continue
    }
    lassign [$driver getLocation] dx dy
    set distance [expr {abs($dx - $px) + abs($dy - $py)}]
    if {$distance < $best_distance} {
      set best $driver
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    error "no leaf buffer on the tree of [$net getName] for [$inst getName]"
  }
  $iterm connect [[$best findITerm A] getNet]
  lassign [$best getLocation] dx dy
  insert_buffer -buffer_cell $macro_clock_buffer -load_pins [get_pins [$inst getName]/$macro_clock_pin] \
    -location [list [expr {$dx / double($dbu)}] [expr {$dy / double($dbu)}]] \
    -buffer_name macro_clock_buffer_$count -net_name macro_clock_$count
  puts [format "Macro %s clocked beside %s, %.1f um from its pin" [$inst getName] [$best getName] [expr {$best_distance / double($dbu)}]]
  incr count
}
detailed_placement

# Time the tree with port budgets at the mean register arrival
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement

# Branches to the hardened blocks: a chain of buffers along the spine from the clock pin to each column, padded
# so that a block's registers, its pin plus its own mean insertion, meet the mean arrival at the top's registers
if {[llength $block_clocks]} {
  source $::env(FLOW_DIR)/block_clocks.tcl
}
report_clock_structure $::env(STAGE_DIR)/clock_built.rpt
report_root_enable $::env(STAGE_DIR)/root_enable_built.rpt
report_cts -out_file $::env(STAGE_DIR)/cts.rpt

# Free the test controls, so that one session repairs functional and shift paths
foreach port $repair_free_ports {
  unset_case_analysis [get_ports $port]
}

# Repair setup at the slow corner and hold at both
repair_design
repair_timing -setup -setup_margin $setup_margin
if {$hold_repair_before_route} {
  repair_timing -hold -hold_margin $hold_margin
}
detailed_placement
check_placement -verbose

# Report and save
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
write_db $out.odb
write_def $out.def
write_verilog $out.v
