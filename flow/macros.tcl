# Macro placement

proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [$inst getName]
    }
  }
  lsort -dictionary $found
}

proc put_macro {name x y orientation} {
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  set inst [[ord::get_db_block] findInst $name]
  $inst setPlacementStatus FIRM
  puts [format "  %-40s %-3s at %8.3f %8.3f" $name $orientation $x $y]
}

set dbu [[ord::get_db_block] getDefUnits]
set core [[ord::get_db_block] getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

if {$floorplan_kind eq "slice"} {
  set ways [macros_of $tlb_master]
  set walk_cache [macros_of $walk_cache_master]
  if {[llength $ways] != 4 || [llength $walk_cache] != 2} {
    error "expected 4 $tlb_master and 2 $walk_cache_master, found [llength $ways] and [llength $walk_cache]"
  }
  set tlb_width [expr {[[[ord::get_db] findMaster $tlb_master] getWidth] / double($dbu)}]
  set wc_width [expr {[[[ord::get_db] findMaster $walk_cache_master] getWidth] / double($dbu)}]

  # Place each TLB pair flush with the south edge, pins facing its channel (the pins lie on the west side in R0)
  puts "TLB ways"
  put_macro [lindex $ways 0] $core_x0 $core_y0 MY
  put_macro [lindex $ways 1] [expr {$core_x0 + $tlb_width + $tlb_channel}] $core_y0 R0
  put_macro [lindex $ways 2] [expr {$core_x1 - 2 * $tlb_width - $tlb_channel}] $core_y0 MY
  put_macro [lindex $ways 3] [expr {$core_x1 - $tlb_width}] $core_y0 R0

  # Place the walk cache back to back in the middle, pins facing the walkers
  puts "Walk cache"
  set middle [expr {round(($core_x0 + $core_x1) / 2.0 / 0.054) * 0.054}]
  put_macro [lindex $walk_cache 0] [expr {$middle - $wc_width}] $core_y0 R0
  put_macro [lindex $walk_cache 1] $middle $core_y0 MY
} else {
  # Slice i in column i/2: even slices south in R0, odd slices north in MX, pins toward the spine
  set slices [macros_of $slice_master]
  if {[llength $slices] != 6} {
    error "expected 6 $slice_master, found [llength $slices]"
  }
  set slice_obj [[ord::get_db] findMaster $slice_master]
  set slice_width [expr {[$slice_obj getWidth] / double($dbu)}]
  set slice_height [expr {[$slice_obj getHeight] / double($dbu)}]
  set column_pitch [expr {($core_x1 - $core_x0 - 3 * $slice_width) / 2.0 + $slice_width}]
  puts "Slices"
  foreach name $slices {
    if {![regexp {u_slice(\d+)$} $name -> index]} {
      error "slice instance $name has no index"
    }
    set column [expr {$index / 2}]
    set x [expr {$core_x0 + $column * $column_pitch}]
    set x [expr {floor($x / $slice_x_step + 1e-9) * $slice_x_step}]
    if {$index % 2 == 0} {
      put_macro $name $x $core_y0 R0
    } else {
      put_macro $name $x [expr {$core_y1 - $slice_height}] MX
    }
  }

  # Close the slices' own layers to the top's wiring, leaving the pin layer open in a band along
  # the pin edge, so that wires over the slices use M7 alone and reach the pins on their own layer;
  # the router otherwise dropped vias into the pins from layers that the slice uses there
  set tech [[ord::get_db] getTech]
  set band [expr {round($slice_pin_band * $dbu)}]
  foreach name $slices {
    set box [[[ord::get_db_block] findInst $name] getBBox]
    regexp {u_slice(\d+)$} $name -> index
    set y0 [$box yMin]
    set y1 [$box yMax]
    if {$index % 2 == 0} {
      set y1 [expr {$y1 - $band}]
    } else {
      set y0 [expr {$y0 + $band}]
    }
    foreach layer $slice_closed_layers {
      if {$layer eq $slice_pin_layer} {
        odb::dbObstruction_create [ord::get_db_block] [$tech findLayer $layer] [$box xMin] $y0 [$box xMax] $y1
      } else {
        odb::dbObstruction_create [ord::get_db_block] [$tech findLayer $layer] \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
  }
  puts "Slice layers $slice_closed_layers closed, $slice_pin_layer but for $slice_pin_band um at the pin edge"
}
