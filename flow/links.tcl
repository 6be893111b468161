# Link buffers between the top's ports and the slice pins

# Each root-port link crosses a south-row slice, where no cell can stand, so it gets one strong
# buffer in the spine beside the slice pin: an input's drives the pin, an output's drives the
# whole wire to the die edge. Left to repair, these links collected chains of small buffers,
# which cost up to 130 ps on a completion output.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set row_step [expr {round($row_height * $dbu)}]
set count 0
# Buffers that timing-driven placement put on a net, from a port towards the slice
proc link_buffers {bterm} {
  set found {}
  set net [$bterm getNet]
  while {1} {
    set next ""
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]] && [lsearch -exact $found [$inst getName]] < 0} {
        lappend found [$inst getName]
        set other [expr {[$iterm isInputSignal] ? "Y" : "A"}]
        set next [[$inst findITerm $other] getNet]
      }
    }
    if {$next eq ""} {
      return $found
    }
    set net $next
  }
}

foreach port [get_ports $link_ports] {
  set name [get_full_name $port]
  set bterm [$block findBTerm $name]
  set buffers [link_buffers $bterm]
  if {[llength $buffers]} {
    remove_buffers $buffers
  }
  set net [$bterm getNet]
  set slice_pin ""
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq $slice_master} {
      set slice_pin $iterm
    }
  }
  if {$slice_pin eq ""} {
    error "link $name reaches no slice pin: net [$net getName] with [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]"
  }

  # Stand in the first row of the spine beside the slice pin
  set box [$slice_pin getBBox]
  set slice_box [[$slice_pin getInst] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  if {[$box yMax] >= [$slice_box yMax]} {
    set y [$slice_box yMax]
  } else {
    set y [expr {[$slice_box yMin] - $row_step}]
  }
  set location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]

  set stem [string map {[ _ ] {}} $name]
  set pin_name "[[$slice_pin getInst] getName]/[[$slice_pin getMTerm] getName]"
  if {[get_property $port direction] eq "input"} {
    insert_buffer -buffer_cell $link_buffer -load_pins [get_pins $pin_name] -location $location \
      -buffer_name ${stem}_link -net_name ${stem}_link_net
  } else {
    insert_buffer -buffer_cell $link_buffer -net [get_nets -of_objects $port] -location $location \
      -buffer_name ${stem}_link -net_name ${stem}_link_net
  }
  incr count
}
puts "Links: $count buffers beside the slice pins"
