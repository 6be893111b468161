# Functional ECO on a routed level

source $::env(FLOW_DIR)/read.tcl

read_db $::env(IN_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_wire_values
set_dont_use $::env(DONT_USE_CELLS)
set out $::env(STAGE_DIR)/$design
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]

set_routing_layers -signal ${route_min_layer}-${max_signal_layer} -clock ${clock_min_layer}-${max_signal_layer}
set_global_routing_layer_adjustment ${route_min_layer}-${max_signal_layer} $routing_adjustment
foreach {nets layers} $net_layers {
  set_net_routing -layers $layers [get_nets $nets]
}

# Record every start cell's placement, so that only patch cells move
set start_status {}
foreach inst [$block getInsts] {
  dict set start_status [$inst getName] [$inst getPlacementStatus]
}

# Record every net's pins, so that exactly the nets whose pins change are routed again
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  lsort $pins
}

set start_pins {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set start_pins [$net getName] [net_pins $net]
  }
}
global_route -start_incremental

# Worst hold slack of the start layout, under which the patch may push no unchanged path
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(STAGE_DIR)/start.spef
read_spef $::env(STAGE_DIR)/start.spef
set start_hold [get_property [lindex [find_timing_paths -path_delay min -group_path_count 1] 0] slack]
puts "ECO: worst hold slack of the start layout $start_hold ps"

# Name lookups: the database keeps the brackets of escaped names escaped
proc escaped {name} {
  string map {[ \\[ ] \\]} $name
}

proc find_inst {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [escaped $name]]
  }
  if {$inst eq "NULL"} {
    error "ECO: no instance $name"
  }
  return $inst
}

proc find_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [escaped $name]]
  }
  if {$net eq "NULL"} {
    error "ECO: no net $name"
  }
  return $net
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    set iterm [$inst findITerm [escaped $pin]]
  }
  if {$iterm eq "NULL"} {
    error "ECO: no pin $pin on [$inst getName]"
  }
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] eco_[$inst getName]_$pin]
    $iterm connect $net
  }
  return $net
}

# An input port's own net feeds its port buffer alone; new loads go on the buffer's output, so that the
# port's capacitance, which the level's timing views give the top, stays as it was
proc past_port_buffers {net} {
  while {1} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1 || [llength [$net getBTerms]] != 1} {
      return $net
    }
    set inst [[lindex $loads 0] getInst]
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      return $net
    }
    set net [[$inst findITerm Y] getNet]
  }
}

# Resolve a reference of the patch to a net of the database
proc patch_net {reference} {
  set kind [lindex $reference 0]
  switch $kind {
    new {return [find_net [lindex $reference 1]]}
    net {return [find_net [lindex $reference 1]]}
    register {return [pin_net [find_inst [lindex $reference 1]] QN]}
    pin {return [pin_net [find_inst [lindex $reference 1]] [lindex $reference 2]]}
    port {
      set bterm [[ord::get_db_block] findBTerm [lindex $reference 1]]
      if {$bterm eq "NULL"} {
        set bterm [[ord::get_db_block] findBTerm [escaped [lindex $reference 1]]]
      }
      return [past_port_buffers [$bterm getNet]]
    }
  }
  error "ECO: unknown reference $reference"
}

proc find_iterm {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    set iterm [$inst findITerm [escaped $pin]]
  }
  if {$iterm eq "NULL"} {
    error "ECO: no pin $pin on [$inst getName]"
  }
  return $iterm
}

# Patch commands
set patch_cells {}
set patch_flops {}
set removed_cells {}
set scan_enable [[$block findBTerm scan_en] getNet]
set clock_buffer_cell BUFx8_ASAP7_75t_L
set hold_buffer_cell BUFx2_ASAP7_75t_R

proc eco_net {name} {
  odb::dbNet_create [ord::get_db_block] $name
}

proc eco_cell {name master_name pins} {
  global patch_cells patch_flops scan_enable
  # Synthesis gives plain flops; the layout takes their scan twins, as the scan swap does
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(SL|L|R)$} $master_name -> size vt]} {
    set master_name SDFHx${size}_ASAP7_75t_$vt
  }
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "ECO: no master $master_name"
  }
  set inst [odb::dbInst_create [ord::get_db_block] $master [escaped $name]]
  foreach {pin reference} $pins {
    set net [patch_net $reference]
    [find_iterm $inst $pin] connect $net
  }
  if {[string match SDFH* $master_name]} {
    [find_iterm $inst SE] connect $scan_enable
    lappend patch_flops $inst
  }
  if {[string match ICG* $master_name]} {
    [find_iterm $inst SE] disconnect
    [find_iterm $inst SE] connect $scan_enable
  }
  lappend patch_cells $inst
}

proc eco_connect {inst_name pin reference} {
  set iterm [find_iterm [find_inst $inst_name] $pin]
  $iterm disconnect
  set net [patch_net $reference]
  $iterm connect $net
}

# A removed flop leaves its scan chain joined around it, through any hold buffers on the way to the next one
proc reaches_scan_input {iterm} {
  set name [[$iterm getMTerm] getName]
  if {$name eq "SI"} {
    return 1
  }
  set inst [$iterm getInst]
  if {$name ne "A" || ![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
    return 0
  }
  set out [[$inst findITerm Y] getNet]
  if {$out eq "NULL"} {
    return 0
  }
  foreach load [$out getITerms] {
    if {[$load isInputSignal] && [reaches_scan_input $load]} {
      return 1
    }
  }
  return 0
}

proc eco_remove {inst_name} {
  global removed_cells
  set inst [find_inst $inst_name]
  set scan_source [[$inst findITerm SI] getNet]
  set out [[$inst findITerm QN] getNet]
  if {$out ne "NULL"} {
    foreach iterm [$out getITerms] {
      if {[$iterm isInputSignal] && [$iterm getInst] ne $inst && [reaches_scan_input $iterm]} {
        $iterm disconnect
        $iterm connect $scan_source
      }
    }
    foreach bterm [$out getBTerms] {
      error "ECO: removed flop $inst_name drives port [$bterm getName]"
    }
  }
  lappend removed_cells [$inst getName]
  odb::dbInst_destroy $inst
}

source $::env(ECO_PATCH)
puts "ECO: [llength $patch_cells] cells added, [llength $patch_flops] of them flops, [llength $removed_cells] removed"

# Sweep the cells that drive nothing any more, flops aside
proc drives_nothing {inst} {
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    incr outputs
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    if {[llength [$net getBTerms]]} {
      return 0
    }
    foreach load [$net getITerms] {
      if {[$load isInputSignal]} {
        return 0
      }
    }
  }
  return [expr {$outputs > 0}]
}

set swept 1
while {$swept} {
  set swept 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(SDF|DFF|TAP|FILL|DECAP)} [$master getName]]} {
      continue
    }
    if {[drives_nothing $inst]} {
      lappend removed_cells [$inst getName]
      odb::dbInst_destroy $inst
      incr swept
    }
  }
}
foreach net [$block getNets] {
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0 && ![$net isSpecial]} {
    odb::dbNet_destroy $net
  }
}
puts "ECO: [llength $removed_cells] cells removed in all"

# First places: the mean of the placed cells that each patch cell connects to, over a few rounds
proc inst_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set placed {}
foreach round {1 2 3 4 5 6} {
  foreach inst $patch_cells {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || $net eq $scan_enable} {
        continue
      }
      if {[llength [$net getITerms]] > 40} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst} {
          continue
        }
        if {[lsearch -exact $patch_cells $neighbour] >= 0 && ![dict exists $placed [$neighbour getName]]} {
          continue
        }
        lassign [inst_centre $neighbour] x y
        lappend xs $x
        lappend ys $y
      }
      foreach bterm [$net getBTerms] {
        set box [[lindex [$bterm getBPins] 0] getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
      }
    }
    if {[llength $xs]} {
      set x [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}]
      set y [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      dict set placed [$inst getName] 1
    }
  }
}
foreach inst $patch_cells {
  if {![dict exists $placed [$inst getName]]} {
    error "ECO: cell [$inst getName] connects to nothing placed"
  }
}

# Hang each new clock gate on a copy of the buffer of the nearest leaf of its tree, driven from the same
# branch. Hung on a branch, the added load moved the clock of every leaf below it; hung on the leaf itself,
# it moved the leaf's own registers by up to 10 ps, which cost hold on unchanged scan paths.
proc clock_leaves {net} {
  global start_status
  set leaves {}
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || ![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {![dict exists $start_status [$inst getName]]} {
      continue
    }
    set cell [[$inst getMaster] getName]
    if {[regexp {^(BUF|CKINV|INV|HB)} $cell] && [[$iterm getMTerm] getName] eq "A"} {
      set leaves [concat $leaves [clock_leaves [[$inst findITerm Y] getNet]]]
    } else {
      incr sinks
    }
  }
  if {$sinks} {
    lappend leaves $net
  }
  return $leaves
}

proc net_driver_centre {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [inst_centre [$iterm getInst]]
    }
  }
  foreach bterm [$net getBTerms] {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  error "ECO: clock net [$net getName] has no driver"
}

# Mean clock arrival of the start layout's registers
set arrivals 0.0
set registers 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && [dict exists $start_status [$inst getName]] &&
      ![catch {get_property [get_pins "[$inst getName]/CLK"] arrival_max_rise} arrival]} {
    set arrivals [expr {$arrivals + $arrival}]
    incr registers
  }
}
set mean_arrival [expr {$arrivals / $registers}]
puts "ECO: mean clock arrival of $registers start registers [format %.1f $mean_arrival] ps"

set clock_hooks 0
set leaf_clones {}
set leaf_buffer_clones 0
set leaves_of {}
foreach inst $patch_cells {
  set iterm [$inst findITerm CLK]
  if {$iterm eq "NULL"} {
    continue
  }
  set net [$iterm getNet]
  set driver ""
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      set driver [$other getInst]
    }
  }
  if {$driver ne "" && [lsearch -exact $patch_cells $driver] >= 0} {
    continue
  }
  lassign [inst_centre $inst] x y
  set best ""
  set best_distance 0
  if {![dict exists $leaves_of [$net getName]]} {
    set candidates {}
    foreach leaf [clock_leaves $net] {
      set to_block 0
      foreach sink [$leaf getITerms] {
        if {[[[$sink getInst] getMaster] isBlock]} {
          set to_block 1
        }
      }
      if {!$to_block} {
        lappend candidates $leaf
      }
    }
    dict set leaves_of [$net getName] $candidates
  }
  # Take the leaf of the nearest register or gate already on the tree, whose clock the new cell then
  # shares. A new flop takes, of the leaves with a register within 20 um, the one whose clock arrives
  # nearest the mean of the start registers', else the nearest: the nearest leaf gave a port register a
  # clock 64 ps early.
  set is_gate [string match ICG* [[$inst getMaster] getName]]
  set best_error 0
  set closest ""
  set closest_distance 0
  foreach leaf [dict get $leaves_of [$net getName]] {
    set nearest ""
    foreach sink [$leaf getITerms] {
      if {![$sink isInputSignal] || ![dict exists $start_status [[$sink getInst] getName]]} {
        continue
      }
      lassign [inst_centre [$sink getInst]] lx ly
      set distance [expr {abs($lx - $x) + abs($ly - $y)}]
      if {$nearest eq "" || $distance < $nearest_distance} {
        set nearest $sink
        set nearest_distance $distance
      }
    }
    if {$nearest eq ""} {
      continue
    }
    if {$closest eq "" || $nearest_distance < $closest_distance} {
      set closest $leaf
      set closest_distance $nearest_distance
    }
    if {$is_gate} {
      set better [expr {$best eq "" || $nearest_distance < $best_distance}]
    } else {
      if {$nearest_distance > 20 * $dbu} {
        continue
      }
      set pin_name "[[$nearest getInst] getName]/[[$nearest getMTerm] getName]"
      if {[catch {get_property [get_pins $pin_name] arrival_max_rise} arrival]} {
        continue
      }
      set error [expr {abs($arrival - $mean_arrival)}]
      set better [expr {$best eq "" || $error < $best_error}]
    }
    if {$better} {
      set best $leaf
      set best_distance $nearest_distance
      if {!$is_gate} {
        set best_error $error
      }
    }
  }
  if {$best eq ""} {
    set best $closest
    set best_distance $closest_distance
  }
  if {$best eq ""} {
    error "ECO: no leaf of [$net getName] has a register on it"
  }
  # Clone the leaf's buffer for new clock gates, so that the leaf's own registers keep their load and clock.
  # A new flop takes the leaf itself: alone on a copy of the buffer, its clock came 73 ps before the mean
  # of the registers at the ports, over the limit of port skew.
  set leaf_name [$best getName]
  if {![string match ICG* [[$inst getMaster] getName]]} {
    set leaf_name [$best getName]_flops
    dict set leaf_clones $leaf_name $best
  }
  if {![dict exists $leaf_clones $leaf_name]} {
    foreach other [$best getITerms] {
      if {[$other isOutputSignal]} {
        set leaf_buffer [$other getInst]
      }
    }
    if {[regexp {^(BUF|HB)} [[$leaf_buffer getMaster] getName]]} {
      set clone [odb::dbInst_create $block [$leaf_buffer getMaster] ${leaf_name}_eco_clone]
      set clone_net [odb::dbNet_create $block ${leaf_name}_eco]
      $clone_net setSigType CLOCK
      [$clone findITerm A] connect [[$leaf_buffer findITerm A] getNet]
      [$clone findITerm Y] connect $clone_net
      $clone setLocation $x $y
      $clone setPlacementStatus PLACED
      lappend patch_cells $clone
      dict set leaf_clones $leaf_name $clone_net
      incr leaf_buffer_clones
    } else {
      dict set leaf_clones $leaf_name $best
    }
  }
  set best [dict get $leaf_clones $leaf_name]
  if {$best ne $net} {
    $iterm disconnect
    $iterm connect $best
  }
  incr clock_hooks
  puts "ECO: [$inst getName] clocked from [$best getName], [expr {$best_distance / double($dbu)}] um from a register on it"
}

# Give each new clock gate a clock buffer amid its registers: the patch spreads them over up to 30 um, and a
# gate alone drove them with 100 ps of slew at TT, over the limit of 60
set clock_buffers 0
foreach inst $patch_cells {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set gated [[$inst findITerm GCLK] getNet]
  set sx 0
  set sy 0
  set sinks 0
  foreach sink [$gated getITerms] {
    if {[$sink isInputSignal]} {
      lassign [inst_centre [$sink getInst]] lx ly
      set sx [expr {$sx + $lx}]
      set sy [expr {$sy + $ly}]
      incr sinks
    }
  }
  if {$sinks < 2} {
    continue
  }
  set buffer [odb::dbInst_create $block [$db findMaster $clock_buffer_cell] [$inst getName]_clock_buffer]
  set input [odb::dbNet_create $block [$gated getName]_gate]
  [$inst findITerm GCLK] disconnect
  [$inst findITerm GCLK] connect $input
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $gated
  $buffer setLocation [expr {$sx / $sinks}] [expr {$sy / $sinks}]
  $buffer setPlacementStatus PLACED
  $input setSigType CLOCK
  lappend patch_cells $buffer
  incr clock_buffers
}
puts "ECO: $clock_buffers clock buffers after new clock gates"

# Take scan_en for the new flops and gates from the nearest buffer of its tree
proc enable_leaves {net} {
  set leaves {}
  set sinks 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "A"} {
      set leaves [concat $leaves [enable_leaves [[$inst findITerm Y] getNet]]]
    } else {
      incr sinks
    }
  }
  if {$sinks} {
    lappend leaves $net
  }
  return $leaves
}

set enable_leaf_nets [enable_leaves $scan_enable]
foreach inst $patch_cells {
  set iterm [$inst findITerm SE]
  if {$iterm eq "NULL"} {
    continue
  }
  lassign [inst_centre $inst] x y
  set best ""
  foreach leaf $enable_leaf_nets {
    set driver ""
    foreach other [$leaf getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq ""} {
      continue
    }
    lassign [inst_centre $driver] lx ly
    set distance [expr {abs($lx - $x) + abs($ly - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best ne ""} {
    $iterm disconnect
    $iterm connect $best
  }
}
puts "ECO: scan_en taken from [llength $enable_leaf_nets] buffered branches"

# Stitch the new flops into the chain of the nearest scan flop, in a path through their places
set patch_set {}
foreach inst $patch_flops {
  dict set patch_set [$inst getName] 1
}
set flops_left $patch_flops
if {[llength $flops_left]} {
  set sx 0
  set sy 0
  foreach inst $flops_left {
    lassign [inst_centre $inst] x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
  }
  set cx [expr {$sx / [llength $flops_left]}]
  set cy [expr {$sy / [llength $flops_left]}]
  set anchor ""
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || [dict exists $patch_set [$inst getName]]} {
      continue
    }
    lassign [inst_centre $inst] x y
    set distance [expr {abs($x - $cx) + abs($y - $cy)}]
    if {$anchor eq "" || $distance < $anchor_distance} {
      set anchor $inst
      set anchor_distance $distance
    }
  }
  set anchor_out [[$anchor findITerm QN] getNet]
  set next_scan_pins {}
  foreach iterm [$anchor_out getITerms] {
    if {[$iterm isInputSignal] && [$iterm getInst] ne $anchor && [reaches_scan_input $iterm]} {
      lappend next_scan_pins $iterm
    }
  }
  if {[llength $next_scan_pins] != 1} {
    error "ECO: the anchor flop [$anchor getName] leads to [llength $next_scan_pins] scan inputs, not one"
  }
  set next_ports [$anchor_out getBTerms]
  # Keep the flops of one gated clock together, since every step between clocks is a hold path with
  # the clock skew against it
  set previous $anchor
  set order {}
  while {[llength $flops_left]} {
    lassign [inst_centre $previous] px py
    set previous_clock [[$previous findITerm CLK] getNet]
    set best ""
    foreach inst $flops_left {
      lassign [inst_centre $inst] x y
      set distance [expr {abs($x - $px) + abs($y - $py)}]
      if {[[$inst findITerm CLK] getNet] ne $previous_clock} {
        set distance [expr {$distance + 1000 * $dbu}]
      }
      if {$best eq "" || $distance < $best_distance} {
        set best $inst
        set best_distance $distance
      }
    }
    [$best findITerm SI] connect [pin_net $previous QN]
    lappend order [$best getName]
    set flops_left [lsearch -all -inline -not -exact $flops_left $best]
    set previous $best
  }
  set last_out [pin_net $previous QN]
  foreach iterm $next_scan_pins {
    $iterm disconnect
    $iterm connect $last_out
  }
  if {[llength $next_ports]} {
    error "ECO: the anchor flop [$anchor getName] ends a chain at a port; choose another"
  }
  set report [open $::env(STAGE_DIR)/scan_insert.rpt w]
  puts $report "anchor [$anchor getName]"
  puts $report "inserted [llength $order]"
  foreach name $order {
    puts $report "flop $name"
  }
  close $report
  puts "ECO: [llength $order] flops stitched after [$anchor getName]"
}

# Legalize the patch cells with every start cell locked
foreach inst [$block getInsts] {
  if {[dict exists $start_status [$inst getName]]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
check_placement -verbose

# Route again the nets whose pins changed, and only those: a net that a patch cell touched for a while, such
# as the clock root before the new gates took their leaves, keeps its wires
set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {[dict exists $start_pins $name] && [dict get $start_pins $name] eq [net_pins $net]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
global_route -end_incremental
detailed_route -output_drc $::env(STAGE_DIR)/drc.rpt -bottom_routing_layer $route_min_layer \
  -top_routing_layer $max_signal_layer -verbose 1

# Repair timing on the routed patch, with every start cell held as it is, and every net that joins start
# cells alone, so that repairs buffer no unchanged path
foreach inst [$block getInsts] {
  if {[dict exists $start_status [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
set held_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set start_only 1
  foreach iterm [$net getITerms] {
    if {![dict exists $start_status [[$iterm getInst] getName]]} {
      set start_only 0
      break
    }
  }
  if {$start_only} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
puts "ECO: [llength $held_nets] nets of start cells alone held through repair"
foreach port $repair_free_ports {
  unset_case_analysis [get_ports $port]
}
repair_options
routed_repair $routed_setup_margin $routed_hold_margin $route_min_layer $max_signal_layer
foreach net $held_nets {
  $net setDoNotTouch 0
}
foreach inst [$block getInsts] {
  if {[dict exists $start_status [$inst getName]]} {
    $inst setDoNotTouch 0
  }
}

# The new clock pins load and reroute a few clock nets, which moves the clock of the registers on them by a
# few picoseconds. Give each hold path that this leaves under the margin, or under the start layout's worst
# slack where that is smaller, one buffer at its end: the repair command, let loose on those nets, buffered
# every scan path under its own target.
set hold_floor [expr {min($routed_hold_margin, $start_hold - 0.5)}]
set hold_buffers 0
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(STAGE_DIR)/hold.spef
read_spef $::env(STAGE_DIR)/hold.spef
foreach round {1 2 3} {
  set ends {}
  foreach path [find_timing_paths -path_delay min -slack_max $hold_floor -group_path_count 100] {
    lappend ends [get_full_name [get_property $path endpoint]]
  }
  set ends [lsort -unique $ends]
  if {![llength $ends]} {
    break
  }
  set rerouted_now {}
  foreach end $ends {
    set pin [get_pins $end]
    set net [get_nets -of_objects $pin]
    lappend rerouted_now [get_full_name $net]
    incr hold_buffers
    insert_buffer -load_pins $pin -buffer_cell $hold_buffer_cell -buffer_name eco_hold_$hold_buffers \
      -net_name eco_hold_net_$hold_buffers
    lappend rerouted_now eco_hold_net_$hold_buffers
  }
  puts "ECO: hold round $round, [llength $ends] ends under $hold_floor ps buffered"
  detailed_placement
  foreach name $rerouted_now {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [$block findNet [escaped $name]]
    }
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -start_incremental
  global_route -end_incremental
  detailed_route -output_drc $::env(STAGE_DIR)/drc.rpt -bottom_routing_layer $route_min_layer \
    -top_routing_layer $max_signal_layer -verbose 1
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $::env(STAGE_DIR)/hold.spef
  read_spef $::env(STAGE_DIR)/hold.spef
}
foreach inst [$block getInsts] {
  if {[dict exists $start_status [$inst getName]]} {
    $inst setPlacementStatus [dict get $start_status [$inst getName]]
  }
}
check_placement -verbose

detailed_route -check_only -output_drc $::env(STAGE_DIR)/drc.rpt
set violations [regexp -all -line {^\s*violation type} [read [open $::env(STAGE_DIR)/drc.rpt]]]
puts "Router violations: $violations"

set repair_cells 0
foreach inst [$block getInsts] {
  if {![dict exists $start_status [$inst getName]] && [lsearch -exact $patch_cells $inst] < 0} {
    incr repair_cells
  }
}
set report [open $::env(STAGE_DIR)/eco.rpt w]
puts $report "cells_added [llength $patch_cells]"
puts $report "repair_cells_added $repair_cells"
puts $report "flops_added [llength $patch_flops]"
puts $report "cells_removed [llength $removed_cells]"
puts $report "nets_rerouted $rerouted"
puts $report "clock_pins_hooked $clock_hooks"
puts $report "leaf_buffers_cloned $leaf_buffer_clones"
puts $report "clock_buffers_added $clock_buffers"
puts $report "hold_buffers_at_ends $hold_buffers"
puts $report "router_violations $violations"
foreach name $removed_cells {
  puts $report "removed $name"
}
close $report

write_db $out.odb
write_def $out.def
write_verilog $out.v

if {$violations > 0} {
  error "detailed routing left $violations violations, listed in $::env(STAGE_DIR)/drc.rpt"
}
