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

# Spans along an edge, in microns, that supply wires on a layer cover where they come within a micron of that edge
proc strap_spans {layer edge} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set near $dbu
  set die [$block getDieArea]
  set spans {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia] || [[$wire getTechLayer] getName] ne $layer} {
          continue
        }
        switch $edge {
          north { set reaches [expr {[$wire yMax] >= [$die yMax] - $near}] }
          south { set reaches [expr {[$wire yMin] <= [$die yMin] + $near}] }
          west { set reaches [expr {[$wire xMin] <= [$die xMin] + $near}] }
          east { set reaches [expr {[$wire xMax] >= [$die xMax] - $near}] }
        }
        if {!$reaches} {
          continue
        }
        if {$edge in {north south}} {
          lappend spans [list [expr {[$wire xMin] / double($dbu)}] [expr {[$wire xMax] / double($dbu)}]]
        } else {
          lappend spans [list [expr {[$wire yMin] / double($dbu)}] [expr {[$wire yMax] / double($dbu)}]]
        }
      }
    }
  }
  return $spans
}

proc covered {along half spans} {
  foreach span $spans {
    if {$along + $half > [lindex $span 0] && $along - $half < [lindex $span 1]} {
      return 1
    }
  }
  return 0
}

# Tracks of a layer between two places on an edge, in the order from the first, that no supply strap covers
proc free_tracks {edge layer from to} {
  lassign [track_pitch $layer] origin pitch
  set dbu [[ord::get_db_block] getDefUnits]
  set width [expr {[[[[ord::get_db] getTech] findLayer $layer] getWidth] / double($dbu)}]
  set spans [strap_spans $layer $edge]
  set low [expr {int(ceil((min($from, $to) - $origin) / $pitch))}]
  set high [expr {int(floor((max($from, $to) - $origin) / $pitch))}]
  set tracks {}
  for {set track $low} {$track <= $high} {incr track} {
    if {![covered [expr {$origin + $track * $pitch}] [expr {$width / 2 + 2 * $pitch}] $spans]} {
      lappend tracks $track
    }
  }
  if {$from > $to} {
    set tracks [lreverse $tracks]
  }
  return $tracks
}

# Place one pin on a track of a layer at an edge
proc place_pin_on_track {pin edge layer track depth} {
  lassign [track_pitch $layer] origin pitch
  set die [[ord::get_db_block] getDieArea]
  set dbu [[ord::get_db_block] getDefUnits]
  set width [expr {[[[[ord::get_db] getTech] findLayer $layer] getWidth] / double($dbu)}]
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
}

# Spread pins evenly over the free tracks between two places on an edge, in the order given from the first place
proc place_pin_row {pins edge layer from to depth} {
  set tracks [free_tracks $edge $layer $from $to]
  set stride [expr {[llength $tracks] / max([llength $pins], 1)}]
  if {$stride < 2} {
    error "[llength $tracks] free tracks of $layer from $from to $to for [llength $pins] pins"
  }
  set index 0
  foreach pin $pins {
    place_pin_on_track $pin $edge $layer [lindex $tracks $index] $depth
    incr index $stride
  }
  return $stride
}

set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDefUnits]
set die_x1 [expr {[$die xMax] / double($dbu)}]
set die_y1 [expr {[$die yMax] / double($dbu)}]

if {$floorplan_kind eq "slice"} {
  # Clock at the middle of the spine-facing edge, the two groups spread from it to the corners
  set west [ports_matching $pin_groups_west]
  set east [ports_matching $pin_groups_east]
  lassign [track_pitch $pin_layer] origin pitch
  set middle [expr {$die_x1 / 2}]
  set clock_track [lindex [free_tracks $pin_edge $pin_layer [expr {$middle - 1.0}] [expr {$middle + 1.0}]] 0]
  foreach track [free_tracks $pin_edge $pin_layer [expr {$middle - 1.0}] [expr {$middle + 1.0}]] {
    if {abs($origin + $track * $pitch - $middle) < abs($origin + $clock_track * $pitch - $middle)} {
      set clock_track $track
    }
  }
  place_pin_on_track $pin_clock $pin_edge $pin_layer $clock_track $pin_depth
  set clock_x [expr {$origin + $clock_track * $pitch}]
  set west_stride [place_pin_row [lreverse $west] $pin_edge $pin_layer [expr {$clock_x - 4 * $pitch}] 2.0 $pin_depth]
  set east_stride [place_pin_row $east $pin_edge $pin_layer [expr {$clock_x + 4 * $pitch}] [expr {$die_x1 - 2.0}] $pin_depth]
  puts "Pins: $pin_clock at x = [format %.3f $clock_x], [llength $west] west every $west_stride and [llength $east] east every $east_stride free tracks of $pin_layer"
} else {
  # Root ports on the south edge in port order, each within its slice column. The two ports of a column
  # share the span of the slice's root-port pins, the even one ending and the odd one starting at its middle,
  # so that no link runs far along the spine to reach its slice pin.
  set slice_obj [[ord::get_db] findMaster $slice_master]
  set slice_width [expr {[$slice_obj getWidth] / double($dbu)}]
  set column_pitch [expr {($die_x1 - 3 * $slice_width) / 2.0 + $slice_width}]
  set slice_pin_x {}
  foreach mterm [$slice_obj getMTerms] {
    if {![string match rp_* [$mterm getName]]} {
      continue
    }
    set box [$mterm getBBox]
    lappend slice_pin_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  }
  if {![llength $slice_pin_x]} {
    error "no root-port pins on $slice_master"
  }
  set slice_pin_x [lsort -real $slice_pin_x]
  set band_middle [expr {([lindex $slice_pin_x 0] + [lindex $slice_pin_x end]) / 2.0}]
  set band_half [expr {([lindex $slice_pin_x end] - [lindex $slice_pin_x 0]) / 2.0}]
  for {set column 0} {$column < 3} {incr column} {
    set column_x [expr {$column * $column_pitch}]
    set even [ports_matching [string map [list @ [expr {2 * $column}]] $root_port_pins]]
    set odd [ports_matching [string map [list @ [expr {2 * $column + 1}]] $root_port_pins]]

    # Widen each half until it holds two free tracks a pin
    set even_width $band_half
    set middle [expr {$column_x + $band_middle}]
    while {[llength [free_tracks south $south_pin_layer [expr {$middle - $even_width}] $middle]] < 2 * [llength $even]} {
      set even_width [expr {$even_width + 1.0}]
    }
    set middle [expr {max($middle, $column_x + 1.0 + $even_width)}]
    set odd_width $band_half
    while {[llength [free_tracks south $south_pin_layer [expr {$middle + 0.5}] [expr {$middle + 0.5 + $odd_width}]]] < 2 * [llength $odd]} {
      set odd_width [expr {$odd_width + 1.0}]
    }
    if {$middle + 0.5 + $odd_width > $column_x + $slice_width - 1.0} {
      error "the root ports of column $column do not fit under their slices"
    }
    foreach {pins from to port} [list $even [expr {$middle - $even_width}] $middle [expr {2 * $column}] \
                                     $odd [expr {$middle + 0.5}] [expr {$middle + 0.5 + $odd_width}] [expr {2 * $column + 1}]] {
      set stride [place_pin_row $pins south $south_pin_layer $from $to $pin_depth]
      puts "Pins: rp$port, [llength $pins] on the south edge from x = [format %.2f $from] to [format %.2f $to], every $stride free tracks"
    }
  }

  # AXI4 on the north edge above the read units in the middle column
  set pins [ports_matching $axi_pins]
  set x0 [expr {$column_pitch + 1.0}]
  set x1 [expr {$column_pitch + $slice_width - 1.0}]
  set stride [place_pin_row $pins north $north_pin_layer $x0 $x1 $pin_depth]
  puts "Pins: AXI4, [llength $pins] on the north edge from x = [format %.2f $x0], every $stride free tracks"

  # Clocks, resets, scan and the register port on the west edge, within the spine
  set pins [ports_matching $west_pins]
  set slice_height [expr {[$slice_obj getHeight] / double($dbu)}]
  set y0 [expr {$slice_height + 1.0}]
  set y1 [expr {$die_y1 - $slice_height - 1.0}]
  set stride [place_pin_row $pins west $west_pin_layer $y0 $y1 $pin_depth]
  puts "Pins: [llength $pins] on the west edge from y = [format %.2f $y0], every $stride free tracks"
}
