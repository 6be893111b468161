# Hand-off views of one level

source $::env(FLOW_DIR)/read.tcl

read_db $::env(IN_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
read_spef $::env(SPEF)
set out $::env(STAGE_DIR)/$design

# Write the constraints of one mode as read, or one corner's abstract and timing model
if {$::env(VIEWS) eq "sdc"} {
  write_sdc -digits 4 ${out}_$::env(SIGNOFF_MODE).sdc
  puts "constraints of mode $::env(SIGNOFF_MODE) written to ${out}_$::env(SIGNOFF_MODE).sdc"
} else {
  set corner [lindex $corners 0]

  # Close every layer that the level uses: the chip routes around the top, and M8 and M9 hold its mesh
  if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $out.lef
  }
  write_timing_model -library_name ${design}_$corner ${out}_$corner.lib
  puts "views of corner $corner written to $::env(STAGE_DIR)"
}
