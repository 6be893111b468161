# Pin placement

proc ports_matching {patterns} {
  set block [ord::get_db_block]
  set found {}
  foreach pattern $patterns {
    set group {}
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if {[string match $pattern $name] && [lsearch -exact $found $name] < 0 && [lsearch -exact $group $name] < 0} {
        set sigtype [$bterm getSigType]
        if {$sigtype ne "POWER" && $sigtype ne "GROUND"} {
          lappend group $name
        }
      }
    }
    if {![llength $group]} {
      error "no port matches $pattern"
    }
    lappend found {*}[lsort -dictionary $group]
  }
  return $found
}

proc track_pitch {layer} {
  set tracks [[ord::get_db_block] findTrackGrid [[[ord::get_db] getTech] findLayer $layer]]
  set dbu [[ord::get_db_block] getDefUnits]
  if {[[[[ord::get_db] getTech] findLayer $layer] getDirection] eq "VERTICAL"} {
    lassign [$tracks getGridPatternX 0] origin lines step
  } else {
    lassign [$tracks getGridPatternY 0] origin lines step
  }
  list [expr {$origin / double($dbu)}] [expr {$step / double($dbu)}]
}

# Place pins in a row along one edge, starting at track 'first' and stepping 'step' tracks
proc place_pin_row {pins edge layer first step depth} {
  lassign [track_pitch $layer] origin pitch
  set die [[ord::get_db_block] getDieArea]
  set dbu [[ord::get_db_block] getDefUnits]
  set width [expr {[[[[ord::get_db] getTech] findLayer $layer] getWidth] / double($dbu)}]
  set track $first
  foreach pin $pins {
    set along [expr {$origin + $track * $pitch}]
    switch $edge {
      north {
        set location [list $along [expr {[$die yMax] / double($dbu) - $depth / 2}]]
        set size [list $width $depth]
      }
      south {
        set location [list $along [expr {[$die yMin] / double($dbu) + $depth / 2}]]
        set size [list $width $depth]
      }
      west {
        set location [list [expr {[$die xMin] / double($dbu) + $depth / 2}] $along]
        set size [list $depth $width]
      }
      east {
        set location [list [expr {[$die xMax] / double($dbu) - $depth / 2}] $along]
        set size [list $depth $width]
      }
    }
    place_pin -pin_name $pin -layer $layer -location $location -pin_size $size
    set track [expr {$track + $step}]
  }
}

proc track_at {layer position} {
  lassign [track_pitch $layer] origin pitch
  expr {int(round(($position - $origin) / $pitch))}
}

set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDefUnits]
set die_x1 [expr {[$die xMax] / double($dbu)}]
set die_y1 [expr {[$die yMax] / double($dbu)}]

if {$floorplan_kind eq "slice"} {
  # Spread both halves from the clock at the middle of the spine-facing edge
  set west [ports_matching $pin_groups_west]
  set east [ports_matching $pin_groups_east]
  lassign [track_pitch $pin_layer] origin pitch
  set middle [track_at $pin_layer [expr {$die_x1 / 2}]]
  set reach [expr {$die_x1 / 2 - 2.0}]
  set step [expr {int(floor($reach / $pitch / max([llength $west], [llength $east])))}]
  if {$step < 2} {
    error "edge too short for [llength $west] + [llength $east] pins"
  }
  puts "Pins: [llength $west] west and [llength $east] east of $pin_clock, every $step tracks of $pin_layer"
  place_pin_row [list $pin_clock] $pin_edge $pin_layer $middle 1 $pin_depth
  place_pin_row [lreverse $west] $pin_edge $pin_layer [expr {$middle - $step}] [expr {-$step}] $pin_depth
  place_pin_row $east $pin_edge $pin_layer [expr {$middle + $step}] $step $pin_depth
} else {
  # Root ports on the south edge in port order, each within its slice column
  set slice_obj [[ord::get_db] findMaster $slice_master]
  set slice_width [expr {[$slice_obj getWidth] / double($dbu)}]
  set column_pitch [expr {($die_x1 - 3 * $slice_width) / 2.0 + $slice_width}]
  for {set port 0} {$port < 6} {incr port} {
    set pins [ports_matching [string map [list @ $port] $root_port_pins]]
    set column [expr {$port / 2}]
    set x0 [expr {$column * $column_pitch + ($port % 2) * $slice_width / 2 + 1.0}]
    set x1 [expr {$x0 + $slice_width / 2 - 2.0}]
    lassign [track_pitch $south_pin_layer] origin pitch
    set step [expr {int(floor(($x1 - $x0) / $pitch / [llength $pins]))}]
    place_pin_row $pins south $south_pin_layer [track_at $south_pin_layer $x0] $step $pin_depth
    puts "Pins: rp$port, [llength $pins] on the south edge from x = [format %.2f $x0], every $step tracks"
  }

  # AXI4 on the north edge above the read units in the middle column
  set pins [ports_matching $axi_pins]
  set x0 [expr {$column_pitch + 1.0}]
  set x1 [expr {$column_pitch + $slice_width - 1.0}]
  lassign [track_pitch $north_pin_layer] origin pitch
  set step [expr {int(floor(($x1 - $x0) / $pitch / [llength $pins]))}]
  place_pin_row $pins north $north_pin_layer [track_at $north_pin_layer $x0] $step $pin_depth
  puts "Pins: AXI4, [llength $pins] on the north edge from x = [format %.2f $x0], every $step tracks"

  # Clocks, resets, scan and the register port on the west edge, within the spine
  set pins [ports_matching $west_pins]
  set slice_height [expr {[$slice_obj getHeight] / double($dbu)}]
  set y0 [expr {$slice_height + 1.0}]
  set y1 [expr {$die_y1 - $slice_height - 1.0}]
  lassign [track_pitch $west_pin_layer] origin pitch
  set step [expr {int(floor(($y1 - $y0) / $pitch / [llength $pins]))}]
  if {$step < 2} {
    error "spine too short for [llength $pins] west pins"
  }
  place_pin_row $pins west $west_pin_layer [track_at $west_pin_layer $y0] $step $pin_depth
  puts "Pins: [llength $pins] on the west edge from y = [format %.2f $y0], every $step tracks"
}
