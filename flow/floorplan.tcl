# Floorplan stage

source $::env(FLOW_DIR)/read.tcl

read_verilog $::env(NETLIST)
link_design $design

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Sum the standard-cell area, with the growth of the scan swap
proc master_area {master} {
  expr {[$master getWidth] * [$master getHeight] / double([[ord::get_db_block] getDefUnits]) ** 2}
}
set std_area 0.0
set scan_growth 0.0
set macro_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
    continue
  }
  set std_area [expr {$std_area + [master_area $master]}]
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(SL|L|R)$} [$master getName] -> size vt]} {
    set twin [[ord::get_db] findMaster SDFHx${size}_ASAP7_75t_$vt]
    set scan_growth [expr {$scan_growth + [master_area $twin] - [master_area $master]}]
    incr flop_count
  }
}
set tap_master [[ord::get_db] findMaster $tap_cell]
set tap_area [master_area $tap_master]
puts [format "Standard cells %.1f um2, scan growth %.1f um2 (%d flops), macros %.1f um2" \
  $std_area $scan_growth $flop_count $macro_area]

proc snap_up {value step} {
  expr {ceil($value / $step - 1e-9) * $step}
}

# Size the outline
if {$floorplan_kind eq "slice"} {
  # Core for the target utilization at the routed stage, taps counted from a first guess of the rows
  set cells [expr {($std_area + $scan_growth) * $routed_area_growth}]
  set core_area [expr {$cells / $std_util + $macro_area}]
  for {set pass 0} {$pass < 3} {incr pass} {
    set height [expr {sqrt($core_area / $aspect_ratio)}]
    set width [expr {$core_area / $height}]
    set taps [expr {($height / $row_height) * (floor($width / $tap_distance) + 2)}]
    set core_area [expr {($cells + $taps * $tap_area) / $std_util + $macro_area}]
  }
  set height [expr {sqrt($core_area / $aspect_ratio)}]
  set width [expr {$core_area / $height}]

  # Keep the macro rows and the gaps beside the walk cache wide enough for taps
  set tlb_master_obj [[ord::get_db] findMaster $tlb_master]
  set wc_master_obj [[ord::get_db] findMaster $walk_cache_master]
  set tlb_width [expr {[$tlb_master_obj getWidth] / double($dbu)}]
  set tlb_height [expr {[$tlb_master_obj getHeight] / double($dbu)}]
  set wc_width [expr {[$wc_master_obj getWidth] / double($dbu)}]
  set min_width [expr {4 * $tlb_width + 2 * $tlb_channel + 2 * $wc_width + 2 * ($min_tap_row + 2 * $macro_halo)}]
  set min_height [expr {$tlb_height + $macro_halo + $min_north_band}]
  if {$width < $min_width} {
    puts [format "Width %.2f um raised to %.2f um for the macro rows" $width $min_width]
    set width $min_width
    set height [expr {$core_area / $width}]
  }
  if {$height < $min_height} {
    puts [format "Height %.2f um raised to %.2f um for the north band" $height $min_height]
    set height $min_height
  }
  set core_width [snap_up $width $width_step]
  set core_height [snap_up $height $height_step]

  # Keep a released outline while the predicted utilization stays within the tolerance
  if {[info exists fixed_core]} {
    lassign $fixed_core fixed_width fixed_height
    set fixed_util [expr {($core_area - $macro_area) * $std_util / ($fixed_width * $fixed_height - $macro_area)}]
    puts [format "Outline %.3f x %.3f um kept in place of %.3f x %.3f um, predicted utilization %.1f%%" \
      $fixed_width $fixed_height $core_width $core_height [expr {100 * $fixed_util}]]
    if {$fixed_util > $std_util + $std_util_tolerance} {
      error [format "the kept outline gives %.1f%%, over %.1f%%" [expr {100 * $fixed_util}] [expr {100 * ($std_util + $std_util_tolerance)}]]
    }
    set core_width $fixed_width
    set core_height $fixed_height
  }
  set die_width [expr {$core_width + 2 * $core_margin}]
  set die_height [expr {$core_height + 2 * $core_margin}]
} else {
  # Slices in two rows of three beside the spine
  set slice_obj [[ord::get_db] findMaster $slice_master]
  set slice_width [expr {[$slice_obj getWidth] / double($dbu)}]
  set slice_height [expr {[$slice_obj getHeight] / double($dbu)}]
  set column_pitch [snap_up [expr {$slice_width + $slice_channel}] [dict get $m5_strap pitch]]
  set die_width [expr {2 * $column_pitch + $slice_width}]
  set spine_cells [expr {$std_area + $scan_growth}]
  set spine_height [expr {max($min_spine_height, $spine_cells / $spine_util / $die_width)}]
  set spine_height [snap_up $spine_height $height_step]
  set die_height [expr {2 * $slice_height + $spine_height}]
  set core_width [expr {$die_width - 2 * $core_margin}]
  set core_height [expr {$die_height - 2 * $core_margin}]
  puts [format "Slice %.3f x %.3f um, spine %.2f um high" $slice_width $slice_height $spine_height]
}
puts [format "Die %.3f x %.3f um, core %.3f x %.3f um" $die_width $die_height $core_width $core_height]

initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]

# Make the routing tracks
make_tracks M1 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.009 -y_pitch 0.036
foreach offset {0.045 0.081 0.117 0.153 0.189 0.225 0.270} {
  make_tracks M2 -x_offset 0.009 -x_pitch 0.036 -y_offset $offset -y_pitch 0.270
}
make_tracks M3 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.009 -y_pitch 0.036
make_tracks M4 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.012 -y_pitch 0.048
make_tracks M5 -x_offset 0.012 -x_pitch 0.048 -y_offset 0.012 -y_pitch 0.048
make_tracks M6 -x_offset 0.012 -x_pitch 0.048 -y_offset 0.016 -y_pitch 0.064
make_tracks M7 -x_offset 0.016 -x_pitch 0.064 -y_offset 0.016 -y_pitch 0.064
make_tracks M8 -x_offset 0.116 -x_pitch 0.080 -y_offset 0.116 -y_pitch 0.080
make_tracks M9 -x_offset 0.116 -x_pitch 0.080 -y_offset 0.116 -y_pitch 0.080

set_routing_layers -signal ${route_min_layer}-${max_signal_layer}

source $::env(FLOW_DIR)/macros.tcl

# Place taps; row pieces too narrow for a tap are dropped, and rows beside macros are cut back by row_cut_x
tapcell -tapcell_master $tap_cell -endcap_master $tap_cell -distance $tap_distance \
  -halo_width_x $row_cut_x -halo_width_y $macro_halo

source $::env(FLOW_DIR)/grid.tcl
source $::env(FLOW_DIR)/pins.tcl

# Clear a band along the slice's pin edge on the layers beside the pin layer
if {$floorplan_kind eq "slice"} {
  set die [$block getDieArea]
  set band [expr {round($pin_band * $dbu)}]
  foreach layer $pin_band_layers {
    odb::dbObstruction_create $block [[[ord::get_db] getTech] findLayer $layer] \
      [$die xMin] [expr {[$die yMax] - $band}] [$die xMax] [$die yMax]
  }
  puts "Pin band: $pin_band_layers clear for $pin_band um along the $pin_edge edge"
}
source $::env(FLOW_DIR)/scan_swap.tcl

# Report and save
report_design_area
set out $::env(STAGE_DIR)/$design
write_db $out.odb
write_def $out.def
write_verilog $out.v
