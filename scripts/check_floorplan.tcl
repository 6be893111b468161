# Floorplan and scan check of a placed level

read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

set design $::env(DESIGN)
source $::env(FLOW_DIR)/$design.tcl
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Apply a test case that breaks the layout on purpose
if {[info exists ::env(CASE)] && $::env(CASE) ne ""} {
  puts "Applying case $::env(CASE)"
  source $::env(CASE)
}

set failures 0
proc result {name ok detail} {
  global failures
  if {$ok} {
    puts [format "PASS %-28s %s" $name $detail]
  } else {
    puts [format "FAIL %-28s %s" $name $detail]
    incr failures
  }
}

# Run one check; a check that stops on an error counts as failed
proc check {name body} {
  if {[catch {uplevel 1 $body} message]} {
    result $name 0 "could not run: $message"
  }
}

proc um {value} {
  expr {$value / double([[ord::get_db_block] getDefUnits])}
}

proc box_um {box} {
  list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}

# Take the core from the die and the settings' margin, because a DEF reader makes it the bounding box
# of the rows, which the top cuts back to the spine
set die [$block getDieArea]
lassign [box_um $die] die_x0 die_y0 die_x1 die_y1
set core_x0 [expr {$die_x0 + $core_margin}]
set core_y0 [expr {$die_y0 + $core_margin}]
set core_x1 [expr {$die_x1 - $core_margin}]
set core_y1 [expr {$die_y1 - $core_margin}]
set tolerance 0.01

proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  lmap item [lsort -dictionary -index 0 $found] {lindex $item 1}
}

# Side of a macro that its signal pins face, after orientation
proc pin_side {inst} {
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set box [$iterm getBBox]
    lappend xs [expr {([um [$box xMin]] + [um [$box xMax]]) / 2}]
    lappend ys [expr {([um [$box yMin]] + [um [$box yMax]]) / 2}]
  }
  if {![llength $xs]} {
    error "[$inst getName] has no signal pins"
  }
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  set distances [list west [expr {$x - $x0}] east [expr {$x1 - $x}] south [expr {$y - $y0}] north [expr {$y1 - $y}]]
  lindex [lsort -real -stride 2 -index 1 $distances] 0
}

# Edge of the die on which a port's pin lies
proc port_edge {bterm} {
  global die_x0 die_y0 die_x1 die_y1
  set pins [$bterm getBPins]
  if {![llength $pins]} {
    return none
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  lassign [box_um $box] x0 y0 x1 y1
  if {abs($y1 - $die_y1) < 1e-3} { return north }
  if {abs($y0 - $die_y0) < 1e-3} { return south }
  if {abs($x0 - $die_x0) < 1e-3} { return west }
  if {abs($x1 - $die_x1) < 1e-3} { return east }
  return inside
}

proc port_position {bterm} {
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  list [expr {([um [$box xMin]] + [um [$box xMax]]) / 2}] [expr {([um [$box yMin]] + [um [$box yMax]]) / 2}]
}

proc port_layer {bterm} {
  [[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName
}

proc ports_matching {patterns} {
  set found {}
  foreach pattern $patterns {
    set group {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      set name [$bterm getName]
      if {[string match $pattern $name] && [lsearch -exact $found $name] < 0 && [lsearch -exact $group $name] < 0
          && [$bterm getSigType] ni {POWER GROUND}} {
        lappend group $name
      }
    }
    if {![llength $group]} {
      error "no port matches $pattern"
    }
    lappend found {*}[lsort -dictionary $group]
  }
  return $found
}

proc layer_index {name} {
  [[[ord::get_db] getTech] findLayer $name] getRoutingLevel
}

# Read a key of one table of the specification's limits
proc limit_value {table key} {
  set file signoff/$::design.limits.toml
  set section ""
  foreach line [split [read [open $file]] \n] {
    if {[regexp {^\s*\[([^\]]+)\]\s*$} $line -> section]} {
      continue
    }
    if {$section eq $table && [regexp "^\\s*$key\\s*=\\s*\"?(\[^\"\]+)\"?" $line -> value]} {
      return [string trim $value]
    }
  }
  error "no $table.$key in $file"
}

puts "Checking $design: die [format %.3f $die_x1] x [format %.3f $die_y1] um"

# Utilization
check utilization {
  set std_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] ni {CORE_SPACER CORE_ANTENNACELL} && ![string match DECAP* [$master getName]]
              && ![string match FILLER* [$master getName]]} {
      set std_area [expr {$std_area + $area}]
    }
  }
  set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
  set util [expr {$std_area / ($core_area - $macro_area)}]
  set detail [format "standard cells %.1f%% of the core less macros, %.1f%% with macros" \
    [expr {100 * $util}] [expr {100 * ($std_area + $macro_area) / $core_area}]]
  if {[info exists std_util]} {
    result utilization [expr {abs($util - $std_util) <= $std_util_tolerance}] \
      "$detail (target [expr {100 * $std_util}]% within [expr {100 * $std_util_tolerance}] points)"
  } else {
    result utilization 1 "$detail (no target at this level)"
  }
}

# Threshold-voltage mix
check vt_mix {
  set cells 0
  set slvt 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}
        || [string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} {
      continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
  set share [expr {double($slvt) / max($cells, 1)}]
  result vt_mix [expr {$cells > 0 && $share <= $max_slvt_share}] \
    [format "%d of %d cells in SLVT (%.1f%%, at most %.0f%%)" $slvt $cells [expr {100 * $share}] [expr {100 * $max_slvt_share}]]
}

# Keep-outs: no standard cell within the halo of a macro
check keep_outs {
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros [box_um [$inst getBBox]]
    }
  }
  set intruders {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
      continue
    }
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    foreach box $macros {
      lassign $box mx0 my0 mx1 my1
      if {$x1 > $mx0 - $macro_halo + $tolerance && $x0 < $mx1 + $macro_halo - $tolerance
          && $y1 > $my0 - $macro_halo + $tolerance && $y0 < $my1 + $macro_halo - $tolerance} {
        lappend intruders [$inst getName]
        break
      }
    }
  }
  result keep_outs [expr {[llength $intruders] == 0}] \
    "[llength $intruders] cells within $macro_halo um of a macro [lrange $intruders 0 4]"
}

# Unplaced cells
check placed {
  set unplaced 0
  foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
      incr unplaced
    }
  }
  result placed [expr {$unplaced == 0}] "$unplaced cells unplaced"
}

if {$floorplan_kind eq "slice"} {
  # Macro orientation and flush edges
  check macro_orientation {
    set ways [macros_of $tlb_master]
    set walk_cache [macros_of $walk_cache_master]
    if {[llength $ways] != 4 || [llength $walk_cache] != 2} {
      error "expected 4 $tlb_master and 2 $walk_cache_master"
    }
    set by_x [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $ways]
    set faces [lmap inst $by_x {pin_side $inst}]
    result tlb_pins_face_channels [expr {$faces eq {east west east west}}] "pins face $faces, west to east"
    set wc_faces [lmap inst [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $walk_cache] {pin_side $inst}]
    result walk_cache_pins_outward [expr {$wc_faces eq {west east}}] "pins face $wc_faces, west to east"
    set west_flush [expr {abs([lindex [box_um [[lindex $by_x 0] getBBox]] 0] - $core_x0) < $tolerance}]
    set east_flush [expr {abs([lindex [box_um [[lindex $by_x 3] getBBox]] 2] - $core_x1) < $tolerance}]
    set south_flush 1
    foreach inst [concat $ways $walk_cache] {
      if {abs([lindex [box_um [$inst getBBox]] 1] - $core_y0) > $tolerance} {
        set south_flush 0
      }
    }
    result macros_flush [expr {$west_flush && $east_flush && $south_flush}] \
      "west $west_flush, east $east_flush, south $south_flush"

    # Walk cache lies between the pairs
    set pair_gap_x0 [lindex [box_um [[lindex $by_x 1] getBBox]] 2]
    set pair_gap_x1 [lindex [box_um [[lindex $by_x 2] getBBox]] 0]
    set inside 1
    foreach inst $walk_cache {
      lassign [box_um [$inst getBBox]] x0 y0 x1 y1
      if {$x0 < $pair_gap_x0 + $min_tap_row || $x1 > $pair_gap_x1 - $min_tap_row} {
        set inside 0
      }
    }
    result walk_cache_between_pairs $inside \
      [format "between %.2f and %.2f um, at least %.1f um from each pair" $pair_gap_x0 $pair_gap_x1 $min_tap_row]
  }

  # Channels of the SRAM pairs
  check tlb_channels {
    set by_x [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} [macros_of $tlb_master]]
    set widths {}
    foreach {left right} $by_x {
      lappend widths [format %.3f [expr {[lindex [box_um [$right getBBox]] 0] - [lindex [box_um [$left getBBox]] 2]}]]
    }
    set ok [expr {$tlb_channel >= $min_tlb_channel}]
    foreach width $widths {
      if {$width < $min_tlb_channel - $tolerance} {
        set ok 0
      }
    }
    result tlb_channels $ok "channels $widths um, at least $min_tlb_channel (setting $tlb_channel)"
  }

  # Pins: every signal pin on the spine-facing edge, in the order of the settings, clock at the middle
  check pin_sides {
    set off {}
    foreach bterm [$block getBTerms] {
      if {[$bterm getSigType] in {POWER GROUND}} {
        continue
      }
      if {[port_edge $bterm] ne $pin_edge} {
        lappend off "[$bterm getName]:[port_edge $bterm]"
      }
    }
    result pin_sides [expr {[llength $off] == 0}] "[llength $off] pins off the $pin_edge edge [lrange $off 0 4]"
  }
  check pin_order {
    set expected [concat [ports_matching $pin_groups_west] [list $pin_clock] [ports_matching $pin_groups_east]]
    set placed [lmap name $expected {list $name [lindex [port_position [$block findBTerm $name]] 0]}]
    set actual [lmap item [lsort -real -index 1 $placed] {lindex $item 0}]
    set first ""
    for {set i 0} {$i < [llength $expected]} {incr i} {
      if {[lindex $expected $i] ne [lindex $actual $i]} {
        set first "first out of order: [lindex $actual $i] where [lindex $expected $i] belongs"
        break
      }
    }
    set all [llength [lmap bterm [$block getBTerms] {expr {[$bterm getSigType] in {POWER GROUND} ? [continue] : 1}}]]
    result pin_order [expr {$first eq "" && $all == [llength $expected]}] \
      "[llength $expected] of $all pins in the settings' order $first"
    set clock_x [lindex [port_position [$block findBTerm $pin_clock]] 0]
    set middle [expr {($die_x0 + $die_x1) / 2}]
    result clock_pin_middle [expr {abs($clock_x - $middle) < 1.0}] \
      [format "%s at x = %.3f, middle %.3f" $pin_clock $clock_x $middle]
  }
} else {
  # Slices in two rows of three: slice i in column i/2, even south in R0, odd north in MX
  check slice_arrangement {
    set slices [macros_of $slice_master]
    if {[llength $slices] != 6} {
      error "expected 6 $slice_master, found [llength $slices]"
    }
    set columns [lsort -real -unique [lmap inst $slices {format %.3f [lindex [box_um [$inst getBBox]] 0]}]]
    set wrong {}
    foreach inst $slices {
      regexp {u_slice(\d+)$} [$inst getName] -> index
      lassign [box_um [$inst getBBox]] x0 y0 x1 y1
      set column [lsearch -exact $columns [format %.3f $x0]]
      set south [expr {abs($y0 - $core_y0) < $tolerance}]
      set north [expr {abs($y1 - $core_y1) < $tolerance}]
      set orient [$inst getOrient]
      if {$column != $index / 2 || ($index % 2 == 0 && (!$south || $orient ne "R0"))
          || ($index % 2 == 1 && (!$north || $orient ne "MX"))} {
        lappend wrong "[$inst getName]:$orient:column$column"
      }
    }
    result slice_arrangement [expr {[llength $columns] == 3 && [llength $wrong] == 0}] \
      "[llength $columns] columns, misplaced: $wrong"
  }
  check slice_channels {
    set gaps {}
    foreach row {south north} {
      set in_row {}
      foreach inst [macros_of $slice_master] {
        regexp {u_slice(\d+)$} [$inst getName] -> index
        if {($row eq "south") == ($index % 2 == 0)} {
          lappend in_row [box_um [$inst getBBox]]
        }
      }
      set in_row [lsort -real -index 0 $in_row]
      for {set i 1} {$i < [llength $in_row]} {incr i} {
        lappend gaps [format %.3f [expr {[lindex $in_row $i 0] - [lindex $in_row [expr {$i - 1}] 2]}]]
      }
    }
    set ok [expr {[llength $gaps] == 4 && $slice_channel <= $max_slice_channel}]
    foreach gap $gaps {
      if {$gap > $max_slice_channel + $tolerance || $gap < 0} {
        set ok 0
      }
    }
    result slice_channels $ok "channels $gaps um, at most $max_slice_channel"
  }
  check slice_pins_face_spine {
    set wrong {}
    foreach inst [macros_of $slice_master] {
      regexp {u_slice(\d+)$} [$inst getName] -> index
      set side [pin_side $inst]
      if {($index % 2 == 0 && $side ne "north") || ($index % 2 == 1 && $side ne "south")} {
        lappend wrong "[$inst getName]:$side"
      }
    }
    result slice_pins_face_spine [expr {[llength $wrong] == 0}] "facing away: $wrong"
  }

  # Pins: root ports south in port order within their columns, AXI4 north, the rest west
  check pin_sides {
    set wrong {}
    set slices [lsort -real -index 1 [lmap inst [macros_of $slice_master] {list [$inst getName] [lindex [box_um [$inst getBBox]] 0] [lindex [box_um [$inst getBBox]] 2]}]]
    set previous -1.0
    for {set port 0} {$port < 6} {incr port} {
      set column [lsearch -inline -index 0 $slices "u_slice$port"]
      foreach name [ports_matching [string map [list @ $port] $root_port_pins]] {
        set bterm [$block findBTerm $name]
        set x [lindex [port_position $bterm] 0]
        if {[port_edge $bterm] ne "south" || $x < [lindex $column 1] || $x > [lindex $column 2]} {
          lappend wrong "$name:[port_edge $bterm]"
        }
      }
      set xs [lmap name [ports_matching [string map [list @ $port] $root_port_pins]] {lindex [port_position [$block findBTerm $name]] 0}]
      if {[tcl::mathfunc::min {*}$xs] < $previous} {
        lappend wrong "rp$port:order"
      }
      set previous [tcl::mathfunc::max {*}$xs]
    }
    foreach name [ports_matching $axi_pins] {
      if {[port_edge [$block findBTerm $name]] ne "north"} {
        lappend wrong "$name:[port_edge [$block findBTerm $name]]"
      }
    }
    foreach name [ports_matching $west_pins] {
      if {[port_edge [$block findBTerm $name]] ne "west"} {
        lappend wrong "$name:[port_edge [$block findBTerm $name]]"
      }
    }
    result pin_sides [expr {[llength $wrong] == 0}] "[llength $wrong] misplaced [lrange $wrong 0 4]"
  }
}

# Nets that a net reaches through buffers and inverters
proc buffered_nets {net} {
  set reached [list $net]
  for {set i 0} {$i < [llength $reached]} {incr i} {
    foreach iterm [[lindex $reached $i] getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
        set out [[$inst findITerm Y] getNet]
        if {$out ne "NULL" && $out ni $reached} {
          lappend reached $out
        }
      }
    }
  }
  return $reached
}

if {$floorplan_kind eq "top"} {
  # Each slice's chains on their own top-level scan pins
  check slice_scan_ports {
    set wrong {}
    foreach inst [macros_of $slice_master] {
      regexp {u_slice(\d+)$} [$inst getName] -> index
      for {set k 0} {$k < 8} {incr k} {
        set bit [expr {8 * $index + $k}]
        set port_net [[$block findBTerm "scan_in\[$bit\]"] getNet]
        set pin_net [[$inst findITerm "scan_in\[$k\]"] getNet]
        if {$port_net eq "NULL" || $pin_net eq "NULL" || $pin_net ni [buffered_nets $port_net]} {
          lappend wrong "scan_in\[$bit\]"
        }
        set port_net [[$block findBTerm "scan_out\[$bit\]"] getNet]
        set pin_net [[$inst findITerm "scan_out\[$k\]"] getNet]
        if {$port_net eq "NULL" || $pin_net eq "NULL" || $port_net ni [buffered_nets $pin_net]} {
          lappend wrong "scan_out\[$bit\]"
        }
      }
    }
    result slice_scan_ports [expr {[llength $wrong] == 0}] "[llength $wrong] slice scan pins not on their own ports [lrange $wrong 0 4]"
  }
}

# Layers: settings against the specification's limits, pins within the signal layers
check routing_layers {
  set top_layer [limit_value routing top_layer]
  set top_supply [limit_value routing top_supply_layer]
  result layer_settings [expr {$max_signal_layer eq $top_layer && $max_supply_layer eq $top_supply}] \
    "signals to $max_signal_layer (limit $top_layer), supply to $max_supply_layer (limit $top_supply)"
  set high {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND} || ![llength [$bterm getBPins]]} {
      continue
    }
    if {[layer_index [port_layer $bterm]] > [layer_index $max_signal_layer]} {
      lappend high "[$bterm getName]:[port_layer $bterm]"
    }
  }
  set wires {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL" || $wire eq ""} {
      continue
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      set layer [$decoder getLayer]
      if {$layer ne "NULL" && [layer_index [$layer getName]] > [layer_index $max_signal_layer]} {
        lappend wires [$net getName]
        break
      }
    }
  }
  result signal_layers [expr {[llength $high] == 0 && [llength $wires] == 0}] \
    "[llength $high] pins and [llength $wires] nets above $max_signal_layer [lrange $high 0 4]"
}

# Scan chains: every scan flop on one chain per bit, one clock domain each, none ending on a synchronizer's first stage
proc clock_root {net} {
  global clock_root_of
  if {[info exists clock_root_of($net)]} {
    return $clock_root_of($net)
  }
  set root ""
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set root [$bterm getName]
    }
  }
  if {$root eq ""} {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set driver [$iterm getInst]
      set cell [[$driver getMaster] getName]
      if {[string match ICG* $cell]} {
        set root [clock_root [[$driver findITerm CLK] getNet]]
      } elseif {[regexp {^(BUF|INV|CKINV|HB)} $cell]} {
        set root [clock_root [[$driver findITerm A] getNet]]
      }
    }
  }
  set clock_root_of($net) $root
  return $root
}

# Scan inputs and outputs reached from a net, through buffers and inverters
proc scan_loads {net} {
  set found {}
  set queue [list $net]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue current]
    if {[dict exists $seen $current]} {
      continue
    }
    dict set seen $current 1
    foreach bterm [$current getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set cell [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* $cell]} {
        lappend found [list flop $inst]
      } elseif {[regexp {^(BUF|INV|CKINV|HB)} $cell]} {
        set out [$inst findITerm Y]
        if {[$out getNet] ne "NULL"} {
          lappend queue [$out getNet]
        }
      }
    }
  }
  return $found
}

check scan_chains {
  set flops {}
  set plain {}
  foreach inst [$block getInsts] {
    set cell [[$inst getMaster] getName]
    if {[string match SDFH* $cell]} {
      dict set flops [$inst getName] 0
    } elseif {[regexp {^(DFF|SDFL)} $cell]} {
      lappend plain [$inst getName]
    }
  }
  result scan_swap [expr {[llength $plain] == 0}] \
    "[dict size $flops] scan flops, [llength $plain] plain flops [lrange $plain 0 4]"

  set chain_faults {}
  set lengths {}
  dict for {domain bits} $scan_chains {
    foreach bit $bits {
      set head [$block findBTerm "scan_in\[$bit\]"]
      if {$head eq "NULL" || [$head getNet] eq "NULL"} {
        lappend chain_faults "$bit:no scan_in"
        continue
      }
      set net [$head getNet]
      set length 0
      set last ""
      set ended 0
      while {1} {
        set loads [scan_loads $net]
        set next_flops [lmap item $loads {expr {[lindex $item 0] eq "flop" ? [lindex $item 1] : [continue]}}]
        set ports [lmap item $loads {expr {[lindex $item 0] eq "port" ? [lindex $item 1] : [continue]}}]
        if {[llength $ports] && [llength $next_flops] == 0} {
          if {$ports ne [list "scan_out\[$bit\]"]} {
            lappend chain_faults "$bit:ends at $ports"
          }
          set ended 1
          break
        }
        if {[llength $next_flops] != 1} {
          lappend chain_faults "$bit:[llength $next_flops] scan inputs after [expr {$last eq {} ? {scan_in} : [$last getName]}]"
          break
        }
        set flop [lindex $next_flops 0]
        set name [$flop getName]
        if {[dict get $flops $name]} {
          lappend chain_faults "$bit:$name twice"
          break
        }
        dict set flops $name 1
        set root [clock_root [[$flop findITerm CLK] getNet]]
        if {$root ne $domain} {
          lappend chain_faults "$bit:$name clocked from $root"
        }
        incr length
        set last $flop
        set net [[$flop findITerm QN] getNet]
        if {$net eq "NULL"} {
          lappend chain_faults "$bit:$name has no output"
          break
        }
      }
      if {$ended && $last ne "" && [string match $sync_first_stage [$last getName]]} {
        lappend chain_faults "$bit:ends on synchronizer stage [$last getName]"
      }
      lappend lengths "$bit:$length"
    }
  }
  set missing [llength [lmap {name used} $flops {expr {$used ? [continue] : $name}}]]
  result scan_chains [expr {[llength $chain_faults] == 0 && $missing == 0}] \
    "lengths $lengths; $missing scan flops on no chain; faults: [lrange $chain_faults 0 4]"
}

if {$failures} {
  puts "check_floorplan: $failures checks failed"
  exit 1
}
puts "check_floorplan: all checks passed"
exit 0
