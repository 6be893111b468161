# Clock tree reports

# Pins of the clock network below a port: buffers, inverters, gates and the sinks
proc clock_network_pins {port} {
  set block [ord::get_db_block]
  set net [[$block findBTerm $port] getNet]
  set pins {}
  set queue [list $net]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue current]
    if {[dict exists $seen $current]} {
      continue
    }
    dict set seen $current 1
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      set pin "[$inst getName]/[[$iterm getMTerm] getName]"
      lappend pins $pin
      if {![$iterm isInputSignal]} {
        continue
      }
      set cell [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|CKINV|HB|ICG)} $cell]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pins "[$inst getName]/[[$output getMTerm] getName]"
            lappend queue [$output getNet]
          }
        }
      }
    }
  }
  return [lsort -unique $pins]
}

# Registers next to the ports, either side
proc port_registers {ports} {
  set pins {}
  foreach object $ports {
    if {[get_property $object direction] eq "input"} {
      foreach end [get_fanout -from $object -endpoints_only -flat] {
        if {[get_property $end is_port]} {
          continue
        }
        foreach clock [get_pins -quiet -of_objects [get_cells -of_objects $end] -filter "is_register_clock == 1"] {
          lappend pins [get_full_name $clock]
        }
      }
    } else {
      foreach start [get_fanin -to $object -startpoints_only -flat] {
        if {[get_property $start is_port]} {
          continue
        }
        lappend pins [get_full_name $start]
      }
    }
  }
  lsort -unique $pins
}

# Write latency, skew, clock slew and the arrival of the port registers
proc report_clock_structure {file} {
  global clock_port port_register_ports
  set report [open $file w]
  foreach command {
    {report_clock_latency -include_internal_latency -digits 1}
    {report_clock_skew -setup -include_internal_latency -digits 1}
    {report_clock_skew -hold -include_internal_latency -digits 1}
  } {
    with_output_to_variable text $command
    puts $report $text
  }

  # Slew at every pin of the clock network
  set worst 0.0
  set worst_pin ""
  set count 0
  set missing {}
  foreach name [clock_network_pins $clock_port] {
    set pin [get_pins -quiet $name]
    if {[catch {expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}} slew]} {
      lappend missing $name
      continue
    }
    incr count
    if {$slew > $worst} {
      set worst $slew
      set worst_pin $name
    }
  }
  puts $report [format "clock slew: worst %.1f ps at %s, over %d pins of the clock network" $worst $worst_pin $count]
  if {[llength $missing]} {
    puts $report "clock slew: [llength $missing] pins not timed, such as [lrange $missing 0 4]"
  }

  # Arrival of the port registers against the mean of all registers
  set arrivals [::clock_arrival::sinks $clock_port]
  set port_pins [port_registers [get_ports $port_register_ports]]
  dict for {corner by_pin} $arrivals {
    set pins {}
    dict for {pin time} $by_pin {
      dict set pins [get_full_name $pin] $time
    }
    set mean [::clock_arrival::mean $pins]
    set low inf
    set high -inf
    set far ""
    set found 0
    foreach pin $port_pins {
      if {![dict exists $pins $pin]} {
        continue
      }
      incr found
      set time [dict get $pins $pin]
      set low [expr {min($low, $time)}]
      set high [expr {max($high, $time)}]
      if {$far eq "" || abs($time - $mean) > abs([dict get $pins $far] - $mean)} {
        set far $pin
      }
    }
    set all_low [tcl::mathfunc::min {*}[dict values $pins]]
    set all_high [tcl::mathfunc::max {*}[dict values $pins]]
    puts $report [format "registers (%s): %d, mean arrival %.1f ps, from %.1f to %.1f ps" \
      $corner [dict size $pins] $mean $all_low $all_high]
    if {$found} {
      puts $report [format "port registers (%s): %d, from %.1f to %.1f ps, farthest %s at %+.1f ps from the mean" \
        $corner $found $low $high $far [expr {[dict get $pins $far] - $mean}]]
    }
  }
  close $report
  puts [read [open $file]]
}

# Write the root gate's enable path on its own
proc report_root_enable {file} {
  global clock_root_gate
  if {$clock_root_gate eq ""} {
    return
  }
  set enable [get_pins $clock_root_gate/ENA]
  set report [open $file w]
  foreach kind {max min} {
    with_output_to_variable text [list report_checks -to $enable -path_delay $kind -format full_clock_expanded \
      -fields {slew capacitance fanout} -digits 1]
    puts $report $text
  }
  close $report
}

# Middle of the early and late arrival at a pin, as the mean of the registers counts it
proc clock_pin_middle {pin corner} {
  set head "($::clock_port ^) r "
  with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text $at+[string length $head] end] %f:%f early late] != 2} {
    error "no arrival of $::clock_port at [get_full_name $pin]"
  }
  expr {($early + $late) / 2}
}
