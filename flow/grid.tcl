# Power grid

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

proc strap {grid layer settings} {
  add_pdn_stripe -grid $grid -layer $layer -width [dict get $settings width] \
    -spacing [dict get $settings spacing] -pitch [dict get $settings pitch] \
    -offset [dict get $settings offset]
}

# Rails and straps over the standard cells
define_pdn_grid -name core -voltage_domains CORE -pins $grid_pin_layers
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch [expr {2 * $row_height}] -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch [expr {2 * $row_height}] -offset 0 -followpins
add_pdn_connect -grid core -layers {M1 M2}

if {$floorplan_kind eq "slice"} {
  strap core M5 $m5_strap
  foreach x $m5_edge_straps {
    add_pdn_stripe -grid core -layer M5 -width [dict get $m5_strap width] -spacing [dict get $m5_strap spacing] \
      -pitch [dict get $m5_strap pitch] -offset $x -number_of_straps 1
  }
  strap core M6 $m6_strap
  add_pdn_connect -grid core -layers {M2 M5}
  add_pdn_connect -grid core -layers {M5 M6}

  # Cross the SRAMs' M4 supply pins with M5 straps
  define_pdn_grid -name sram -voltage_domains CORE -macro -cells [list $tlb_master $walk_cache_master] \
    -halo [list $sram_halo $sram_halo $sram_halo $sram_halo]
  strap sram M5 $sram_m5_strap
  add_pdn_connect -grid sram -layers {M4 M5}
  add_pdn_connect -grid sram -layers {M5 M6}
} else {
  # Spine straps, then M7 across the die and an M8 and M9 mesh
  strap core M5 $m5_strap
  strap core M6 $m6_strap
  strap core M7 $m7_strap
  strap core M8 $m8_strap
  strap core M9 $m9_strap
  add_pdn_connect -grid core -layers {M2 M5}
  add_pdn_connect -grid core -layers {M5 M6}
  add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch
  add_pdn_connect -grid core -layers {M7 M8}
  add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $m8_m9_cut_pitch

  # Land the M7 straps on the slices' M6 supply pins
  define_pdn_grid -name slice -voltage_domains CORE -macro -cells [list $slice_master] \
    -halo [list $slice_halo $slice_halo $slice_halo $slice_halo]
  add_pdn_connect -grid slice -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch
}

pdngen
