# Slice layout broken on purpose for the floorplan check

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Turn the second TLB way so its pins face away from its channel
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    lappend ways [list [[$inst getBBox] xMin] $inst]
  }
}
set ways [lmap item [lsort -integer -index 0 $ways] {lindex $item 1}]
set second [lindex $ways 1]
set box [$second getBBox]
$second setPlacementStatus PLACED
$second setOrient MY
$second setLocation [$box xMin] [$box yMin]

# Narrow the east channel to 12 um
set third [lindex $ways 2]
set fourth [lindex $ways 3]
set box [$third getBBox]
$third setPlacementStatus PLACED
$third setLocation [expr {[[$fourth getBBox] xMin] - 12 * $dbu - [$box getDX]}] [$box yMin]

# Move a request pin to the south edge
set pin [lindex [[$block findBTerm rp_req_valid] getBPins] 0]
set shape [lindex [$pin getBoxes] 0]
set layer [$shape getTechLayer]
set x [$shape xMin]
set width [$shape getDX]
odb::dbBox_destroy $shape
odb::dbBox_create $pin $layer $x 0 [expr {$x + $width}] [expr {$dbu / 2}]

# Break scan chain 3 after its first flop, following the buffers and inverters that repair put on the chain
proc first_scan_input {net} {
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        return $iterm
      }
      if {[regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
        lappend queue [[$inst findITerm Y] getNet]
      }
    }
  }
  error "no scan input after [$net getName]"
}
set first [[first_scan_input [[$block findBTerm "scan_in\[3\]"] getNet]] getInst]
[first_scan_input [[$first findITerm QN] getNet]] disconnect

# Put an event pin at the west end of the north edge, out of order
set pin [lindex [[$block findBTerm event_hit] getBPins] 0]
set shape [lindex [$pin getBoxes] 0]
set layer [$shape getTechLayer]
set y0 [$shape yMin]
set y1 [$shape yMax]
set width [$shape getDX]
odb::dbBox_destroy $shape
odb::dbBox_create $pin $layer [expr {$dbu / 10}] $y0 [expr {$dbu / 10 + $width}] $y1
