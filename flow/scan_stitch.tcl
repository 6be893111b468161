# Scan chain stitching by location

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Find the clock port behind a net, through clock gates, buffers and inverters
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

proc new_net {name} {
  set block [ord::get_db_block]
  set suffix 0
  while {[$block findNet "${name}_$suffix"] ne "NULL"} {
    incr suffix
  }
  odb::dbNet_create $block "${name}_$suffix"
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL" || $net eq ""} {
    set net [new_net scan_[$inst getName]]
    $iterm connect $net
  }
  return $net
}

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL" || $net eq ""} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Remove a net that nothing reads, with the cells that only drove it
proc remove_unread {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  if {[llength [$net getBTerms]]} {
    return
  }
  set inputs {}
  foreach iterm [$net getITerms] {
    set driver [$iterm getInst]
    foreach pin [$driver getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
        lappend inputs [$pin getNet]
      }
    }
    odb::dbInst_destroy $driver
  }
  odb::dbNet_destroy $net
  foreach input [lsort -unique $inputs] {
    remove_unread $input
  }
}

# Drive a scan output port from the tail of a chain, dropping its tie-off; where the level buffers
# its ports, a buffer at the pin drives it, as buffer_ports did for the others before the chains existed
proc connect_scan_out {name net} {
  global buffer_ports buffered_scan_out port_buffer_cell
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set old [$bterm getNet]
  if {$old ne "NULL" && $old ne ""} {
    $bterm disconnect
    remove_unread $old
  }
  if {!$buffer_ports && !$buffered_scan_out} {
    $bterm connect $net
    return
  }
  set stem [string map {[ _ ] {}} $name]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $port_buffer_cell] ${stem}_buffer]
  [$buffer findITerm A] connect $net
  set out [odb::dbNet_create $block ${stem}_net]
  [$buffer findITerm Y] connect $out
  $bterm connect $out
  set pin [[lindex [$bterm getBPins] 0] getBBox]
  set core [$block getCoreArea]
  set x [expr {max([$core xMin], min([$pin xMin], [$core xMax] - [[$buffer getMaster] getWidth]))}]
  set y [expr {max([$core yMin], min([$pin yMin], [$core yMax] - [[$buffer getMaster] getHeight]))}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

# Group the scan flops by clock domain
array unset by_domain
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set domain [clock_root [[$inst findITerm CLK] getNet]]
  if {![dict exists $scan_chains $domain]} {
    error "scan flop [$inst getName] is clocked from '$domain', which has no chains"
  }
  lappend by_domain($domain) $inst
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc nearest_flop {flops port} {
  set box [[lindex [[[ord::get_db_block] findBTerm $port] getBPins] 0] getBBox]
  set px [expr {([$box xMin] + [$box xMax]) / 2}]
  set py [expr {([$box yMin] + [$box yMax]) / 2}]
  set best [lindex $flops 0]
  set best_distance inf
  foreach inst $flops {
    lassign [centre $inst] x y
    set distance [expr {abs($x - $px) + abs($y - $py)}]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  return $best
}

# Order each chain down one half of its strip and back up the other, so it starts and ends near the pins
dict for {domain chains} $scan_chains {
  if {![info exists by_domain($domain)]} {
    error "no scan flops in domain $domain"
  }
  set flops {}
  foreach inst $by_domain($domain) {
    lappend flops [list {*}[centre $inst] $inst]
  }
  set flops [lsort -integer -index 0 $flops]
  set count [llength $chains]
  set total [llength $flops]
  for {set k 0} {$k < $count} {incr k} {
    set strip [lrange $flops [expr {$k * $total / $count}] [expr {($k + 1) * $total / $count - 1}]]
    set half [expr {[llength $strip] / 2}]
    set down [lsort -integer -decreasing -index 1 [lrange $strip 0 [expr {$half - 1}]]]
    set up [lsort -integer -increasing -index 1 [lrange $strip $half end]]
    set order [lmap item [concat $down $up] {lindex $item 2}]

    # Keep a synchronizer's first stage off the end of the chain
    set last [expr {[llength $order] - 1}]
    while {$last > 0 && [string match $sync_first_stage [[lindex $order end] getName]]} {
      set tail [lindex $order end]
      set order [linsert [lrange $order 0 end-1] 0 $tail]
      incr last -1
    }

    # Start each chain at the flop nearest its scan_in pin and end it at the flop nearest its scan_out pin,
    # because the ports are timed in the functional mode too
    set bit [lindex $chains $k]
    set head [nearest_flop $order "scan_in\[$bit\]"]
    set order [linsert [lsearch -all -inline -not -exact $order $head] 0 $head]
    set tail [nearest_flop [lrange $order 1 end] "scan_out\[$bit\]"]
    if {![string match $sync_first_stage [$tail getName]]} {
      set order [concat [lsearch -all -inline -not -exact $order $tail] [list $tail]]
    }

    set previous [port_net "scan_in\[$bit\]"]
    foreach inst $order {
      [$inst findITerm SI] connect $previous
      set previous [output_net $inst QN]
    }
    connect_scan_out "scan_out\[$bit\]" $previous
    puts [format "Scan chain %2d (%s): %d flops, from %s to %s" $bit $domain [llength $order] \
      [[lindex $order 0] getName] [[lindex $order end] getName]]
  }
}

# Tie the new buffers to the supplies
global_connect
