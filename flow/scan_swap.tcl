# Scan flop swap

# DFFHQN and SDFH both give QN = !D in function, so D, CLK and QN move over unchanged
set block [ord::get_db_block]
set scan_enable [[$block findBTerm $scan_enable_port] getNet]
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(SL|L|R)$} [$master getName] -> size vt]} {
    continue
  }
  set twin [[ord::get_db] findMaster SDFHx${size}_ASAP7_75t_$vt]
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    set iterm [$inst findITerm $pin]
    dict set nets $pin [$iterm getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if {$net ne "NULL" && $net ne ""} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}
puts "Scan swap: $swapped flops"

# Drive the test enable of every clock gate from scan_en, so that shift clocks every flop
proc drop_if_unread {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  if {[llength [$net getBTerms]]} {
    return
  }
  foreach iterm [$net getITerms] {
    odb::dbInst_destroy [$iterm getInst]
  }
  odb::dbNet_destroy $net
}

set old_enables {}
set gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set iterm [$inst findITerm SE]
  set net [$iterm getNet]
  if {$net ne "NULL" && $net ne ""} {
    if {$net eq $scan_enable} {
      incr gates
      continue
    }
    lappend old_enables $net
    $iterm disconnect
  }
  $iterm connect $scan_enable
  incr gates
}
foreach net [lsort -unique $old_enables] {
  drop_if_unread $net
}
puts "Scan swap: $gates clock gates take $scan_enable_port on SE, [llength [lsort -unique $old_enables]] tie-offs replaced"

# Leave no plain flop behind
foreach inst [$block getInsts] {
  if {[string match DFF* [[$inst getMaster] getName]]} {
    error "flop [$inst getName] ([[$inst getMaster] getName]) has no scan twin"
  }
}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && [[$inst findITerm SE] getNet] ne $scan_enable} {
    error "clock gate [$inst getName] has SE off $scan_enable_port"
  }
}
global_connect
