# Clock branches to hardened blocks

# Read the blocks' own mean register arrival at the slow corner, from the block's final clock report
set block_report [open $::env(BLOCK_CLOCK_REPORT)]
set text [read $block_report]
close $block_report
if {![regexp {registers \([^)]*\): \d+, mean arrival ([0-9.]+) ps} $text -> block_mean]} {
  error "no mean register arrival in $::env(BLOCK_CLOCK_REPORT)"
}

set root_net [[$block findBTerm $clock_port] getNet]
set port_box [[lindex [[$block findBTerm $clock_port] getBPins] 0] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu}]
set trunk_y [expr {([$port_box yMin] + [$port_box yMax]) / 2.0 / $dbu}]

proc mean_top_arrival {} {
  estimate_parasitics -placement
  mean_clock_arrival $::clock_port slow
}

# Instance that drives a pin's net; insert_buffer appends a number to the names that it is given
proc driver_of {pin_name} {
  set net [[[ord::get_db_block] findITerm $pin_name] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getName]
    }
  }
  error "no driver on the net of $pin_name"
}

# Latest middle arrival at the slow corner over some pins, as the mean of the registers counts arrivals
proc pin_arrival {names} {
  set latest 0.0
  foreach name $names {
    set latest [expr {max($latest, [clock_pin_middle [get_pins $name] slow])}]
  }
  return $latest
}

# Put the blocks back on the port's net, by column
set columns [dict create]
foreach item $block_clocks {
  set inst [lindex $item 0]
  set iterm [$inst findITerm $block_clock_pin]
  $iterm connect $root_net
  set box [$iterm getBBox]
  set x [expr {round(([$box xMin] + [$box xMax]) / 2.0 / $dbu)}]
  dict lappend columns $x "[$inst getName]/$block_clock_pin"
}

# Run a chain of trunk buffers from each column back to the port along the spine
set column_index 0
set branch_ends [dict create]
foreach x [lsort -integer [dict keys $columns]] {
  set first [lindex [dict get $columns $x] 0]
  set loads [get_pins [dict get $columns $x]]
  set position $x
  set count 0
  while {1} {
    set name clock_trunk_${column_index}_$count
    insert_buffer -buffer_cell $trunk_buffer -load_pins $loads -location [list $position $trunk_y] \
      -buffer_name $name -net_name ${name}_net
    set buffer [driver_of [get_full_name [lindex $loads 0]]]
    if {$count == 0} {
      dict set branch_ends $x $buffer
    }
    set loads [get_pins $buffer/A]
    set position [expr {$position - $trunk_step}]
    if {$position <= $port_x + $trunk_step / 2} {
      break
    }
    incr count
  }
  puts [format "Column at %d um: %d trunk buffers" $x [expr {$count + 1}]]
  incr column_index
}
detailed_placement

# Delay the top's own tree when the farthest column's registers would come later than its mean
set top_mean [mean_top_arrival]
set latest 0.0
foreach x [dict keys $columns] {
  set latest [expr {max($latest, [pin_arrival [dict get $columns $x]])}]
}
puts [format "Top registers %.1f ps, latest block pin %.1f ps, block insertion %.1f ps" $top_mean $latest $block_mean]
set loads {}
foreach iterm [$root_net getITerms] {
  set name [[$iterm getInst] getName]
  if {[$iterm isInputSignal] && ![string match clock_trunk_* $name]} {
    lappend loads [get_pins $name/[[$iterm getMTerm] getName]]
  }
}
if {![llength $loads]} {
  error "no tree root on the net of $clock_port"
}
set count 0
while {$latest + $block_mean - $top_mean > $block_balance_tolerance / 2 && $count < 40} {
  lassign [[$block findInst [get_full_name [get_cells -of_objects [lindex $loads 0]]]] getLocation] lx ly
  insert_buffer -buffer_cell $pad_buffer -load_pins $loads -location [list [expr {$lx / double($dbu)}] [expr {$ly / double($dbu)}]] \
    -buffer_name clock_spine_pad_$count -net_name clock_spine_pad_${count}_net
  set loads [get_pins [driver_of [get_full_name [lindex $loads 0]]]/A]
  set top_mean [mean_top_arrival]
  incr count
}
puts [format "Top tree delayed by %d pad buffers: registers at %.1f ps" $count $top_mean]

# Pad each column until its blocks' registers meet the top's mean
dict for {x end} $branch_ends {
  set pins [dict get $columns $x]
  set count 0
  while {$top_mean - $block_mean - [pin_arrival $pins] > $block_balance_tolerance / 2 && $count < 40} {
    insert_buffer -buffer_cell $pad_buffer -load_pins [get_pins $end/A] -location [list $x $trunk_y] \
      -buffer_name clock_pad_${x}_$count -net_name clock_pad_${x}_${count}_net
    estimate_parasitics -placement
    incr count
  }
  puts [format "Column at %d um: %d pad buffers, pins at %.1f ps, registers at %.1f ps against %.1f ps" \
    $x $count [pin_arrival $pins] [expr {[pin_arrival $pins] + $block_mean}] $top_mean]
}
detailed_placement
estimate_parasitics -placement
