# Clock balance of the hardened blocks on the routed top

# The branches are padded at the tree from placement estimates, which price the long trunks on the spine
# up to 80 ps slower than their extracted routes. So each column is measured again here, on extracted
# wires, and pad buffers are added or taken out at its end until its blocks' registers meet the mean.
set block_report [open $::env(BLOCK_CLOCK_REPORT)]
set text [read $block_report]
close $block_report
if {![regexp {registers \([^)]*\): \d+, mean arrival ([0-9.]+) ps} $text -> block_mean]} {
  error "no mean register arrival in $::env(BLOCK_CLOCK_REPORT)"
}
set balance_corner slow
if {[info commands clock_pin_middle] eq ""} {
  source $::env(FLOW_DIR)/clock_report.tcl
}
set block [ord::get_db_block]
set dbu [$block getDefUnits]

proc column_middle {pins} {
  set latest 0.0
  foreach pin $pins {
    set latest [expr {max($latest, [clock_pin_middle [get_pins $pin] $::balance_corner])}]
  }
  return $latest
}

proc net_driver {pin_name} {
  foreach iterm [[[[ord::get_db_block] findITerm $pin_name] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "no driver on the net of $pin_name"
}

# Blocks by column, with the trunk buffer at the end of each column's branch
set columns [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $clock_blocks} {
    continue
  }
  set iterm [$inst findITerm $block_clock_pin]
  set box [$iterm getBBox]
  dict lappend columns [expr {round(([$box xMin] + [$box xMax]) / 2.0 / $dbu)}] "[$inst getName]/$block_clock_pin"
}

set top_mean [mean_clock_arrival $clock_port $balance_corner]
set touched {}
set added {}
global_route -start_incremental
dict for {x pins} $columns {
  set end [net_driver [lindex $pins 0]]
  set end_name [$end getName]
  lassign [$end getLocation] end_x end_y
  set before [column_middle $pins]
  set count 0
  set removed 0

  # Pad a column that comes early, one buffer at a time, each of the size that brings the column
  # nearest the mean, and only while that is nearer than before
  set error [expr {[column_middle $pins] + $block_mean - $top_mean}]
  while {$error < -$block_balance_tolerance / 2 && $count < 10} {
    set input_net [[$end findITerm A] getNet]
    set name clock_balance_${x}_$count
    set best ""
    set best_error $error
    foreach cell $balance_buffers {
      insert_buffer -buffer_cell $cell -load_pins [get_pins $end_name/A] \
        -location [list [expr {$end_x / double($dbu)}] [expr {$end_y / double($dbu)}]] \
        -buffer_name $name -net_name ${name}_net
      set pad [net_driver $end_name/A]
      set padded [expr {[column_middle $pins] + $block_mean - $top_mean}]
      remove_buffers [list [$pad getName]]
      if {abs($padded) < abs($best_error)} {
        set best $cell
        set best_error $padded
      }
    }
    lappend touched [[[$end findITerm A] getNet] getName]
    if {$best eq ""} {
      break
    }
    insert_buffer -buffer_cell $best -load_pins [get_pins $end_name/A] \
      -location [list [expr {$end_x / double($dbu)}] [expr {$end_y / double($dbu)}]] \
      -buffer_name $name -net_name ${name}_net
    set pad [net_driver $end_name/A]
    lappend touched [[[$pad findITerm A] getNet] getName] [[[$pad findITerm Y] getNet] getName]
    lappend added [$pad getName]
    set error [expr {[column_middle $pins] + $block_mean - $top_mean}]
    incr count
  }

  # Take pads out of a column that comes late, while the pad that drives its end is one and its delay
  # is less than twice the lateness
  while {$error > $block_balance_tolerance / 2 && $removed < 10} {
    set pad [net_driver $end_name/A]
    set pad_name [$pad getName]
    if {![string match clock_pad_* $pad_name] && ![string match clock_balance_* $pad_name]} {
      break
    }
    set delay [expr {[clock_pin_middle [get_pins $pad_name/Y] $balance_corner] - [clock_pin_middle [get_pins $pad_name/A] $balance_corner]}]
    if {$delay >= 2 * $error} {
      break
    }
    lappend touched [[[$pad findITerm A] getNet] getName]
    remove_buffers [list $pad_name]
    if {[$block findInst $pad_name] ne "NULL"} {
      error "the pad buffer $pad_name could not be taken out"
    }
    lappend touched [[[$end findITerm A] getNet] getName]
    set error [expr {[column_middle $pins] + $block_mean - $top_mean}]
    incr removed
  }
  puts [format "Column at %d um: registers at %.1f ps, now %.1f ps, against %.1f ps (%d pads added, %d taken out)" \
    $x [expr {$before + $block_mean}] [expr {[column_middle $pins] + $block_mean}] $top_mean $count $removed]
}

# Place the new pads with every other cell held, then route what changed
set balance_changed [llength [lsort -unique $touched]]
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [$inst getName] ni $added} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
foreach name [lsort -unique $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
puts "Clock balance: [llength $added] pads added, [llength [lsort -unique $touched]] nets routed again"
