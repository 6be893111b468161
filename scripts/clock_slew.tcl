# Clock-tree slew of each level

proc input {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "clock-slew: $name is not set"
  }
  return $::env($name)
}

proc input_file {name} {
  set path [input $name]
  if {![file readable $path]} {
    error "clock-slew: $name: cannot read $path"
  }
  return $path
}

# Read the level, flat at the top with the slice as a module
proc read_level {level} {
  set libraries [dict get {slow LIBS_SS fast LIBS_FF} [input CORNER]]
  foreach lib [concat [input $libraries] [input MACRO_LIBS]] {
    read_liberty $lib
  }
  set ::clock_tree_built 1
  if {$level eq "top"} {
    read_verilog [input_file SLICE_NETLIST]
    read_verilog [input_file TOP_NETLIST]
    link_design [input TOP]
    foreach instance [input SLICE_INSTANCES] {
      set cell [get_cells -quiet $instance]
      if {$cell eq "" || ![get_property $cell is_hierarchical]} {
        error "clock-slew: $instance is not a module instance"
      }
    }
    read_sdc [input_file TOP_SDC]
    read_spef [input_file TOP_SPEF]
    foreach instance [input SLICE_INSTANCES] {
      read_spef -path $instance [input_file SLICE_SPEF]
    }
  } else {
    read_verilog [input_file SLICE_NETLIST]
    link_design [input SLICE]
    read_sdc [input_file SLICE_SDC]
    read_spef [input_file SLICE_SPEF]
  }
}

proc carries {pin clock} {
  expr {$clock in [lmap item [get_property $pin clocks] { get_name $item }]}
}

# Pins of a clock's network, from its sources through buffers, gates and module ports to the sinks
proc clock_network {clock} {
  set name [get_name $clock]
  set pins {}
  set queue {}
  foreach source [get_property $clock sources] {
    dict set pins [get_full_name $source] $source
    lappend queue [get_nets -of_objects $source]
  }
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {$net eq "" || [dict exists $seen [get_full_name $net]]} {
      continue
    }
    dict set seen [get_full_name $net] $net
    foreach pin [get_pins -quiet -of_objects $net] {
      set full [get_full_name $pin]

      # Step through a module port to the net on its other side
      if {[get_property $pin is_hierarchical]} {
        lappend queue [get_nets -quiet $full] [get_nets -quiet -of_objects $pin]
        continue
      }
      if {[dict exists $pins $full] || ![carries $pin $name]} {
        continue
      }
      dict set pins $full $pin
      if {[get_property $pin direction] ne "input"} {
        continue
      }

      # Stop at registers and macros; go on through buffers, inverters and clock gates
      set cell [get_cells -of_objects $pin]
      if {![get_property $cell is_clock_gate] && ([get_property $pin is_register_clock]
          || [get_property $cell is_macro] || [get_property $cell is_sequential])} {
        continue
      }
      foreach output [get_pins -quiet -of_objects $cell -filter "direction == output"] {
        if {[carries $output $name]} {
          dict set pins [get_full_name $output] $output
          lappend queue [get_nets -quiet -of_objects $output]
        }
      }
    }
  }
  return [list $pins [dict values $seen]]
}

# Slew limit of each pin on the nets, as the timer applies it
proc slew_limits {nets} {
  set limits {}
  foreach net $nets {
    with_output_to_variable text {report_check_types -max_slew -verbose -net $net -max_count 100000}
    foreach {- pin limit} [regexp -all -inline {Pin (\S+) [\^v]\s+max slew\s+(\S+)} $text] {
      if {![dict exists $limits $pin] || $limit < [dict get $limits $pin]} {
        dict set limits $pin $limit
      }
    }
  }
  return $limits
}

# One level in one mode at one corner, in the timer
proc run_session {} {
  set level [input LEVEL]
  set result [open [input RESULT] w]
  puts "clock-slew: $level, [input SIGNOFF_MODE] at [input CORNER]"
  read_level $level

  # Find the clock-path limits that the constraints set
  set written [input WRITTEN_SDC]
  write_sdc $written
  set handle [open $written]
  foreach line [split [read $handle] \n] {
    if {[regexp {^set_max_transition .*-clock_path} $line]} {
      puts $result "sdc_limit $line"
    }
  }
  close $handle

  foreach clock [all_clocks] {
    if {[get_property $clock is_virtual]} {
      continue
    }
    set name [get_name $clock]
    lassign [clock_network $clock] pins nets
    set limits [slew_limits $nets]
    set rows {}
    set unlimited {}
    dict for {full pin} $pins {
      set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
      if {[dict exists $limits $full]} {
        lappend rows [list $full $slew [dict get $limits $full]]
      } elseif {![get_property $pin is_port]} {
        lappend unlimited [list $full $slew]
      }
    }
    puts $result "clock $name pins [dict size $pins] nets [llength $nets] limited [llength $rows] unlimited [llength $unlimited]"
    foreach row [lrange [lsort -real -decreasing -index 1 $unlimited] 0 4] {
      lassign $row full slew
      puts $result [format "unlimited %s %.1f %s" $name $slew $full]
    }
    foreach row [lrange [lsort -real -decreasing -index 1 $rows] 0 9] {
      lassign $row full slew limit
      puts $result [format "worst %s %.1f %.1f %s" $name $slew $limit $full]
    }
    set over [lsort -real -decreasing -index 1 [lmap row $rows {
      lassign $row full slew limit
      if {$slew <= $limit} continue
      set row
    }]]
    puts $result "over $name [llength $over]"
    foreach row [lrange $over 0 19] {
      lassign $row full slew limit
      puts $result [format "over_pin %s %.1f %.1f %s" $name $slew $limit $full]
    }
    if {[llength $rows]} {
      set margins [lsort -real -index 0 [lmap row $rows { list [expr {[lindex $row 2] - [lindex $row 1]}] {*}$row }]]
      lassign [lindex $margins 0] margin full slew limit
      puts $result [format "margin %s %.1f %.1f %.1f %s" $name $margin $slew $limit $full]
    }
  }
  puts $result done
  close $result
}

# Run one session and read its lines, or give the reason it did not finish
proc session {level mode corner} {
  set work [input WORK]
  set name ${level}_${mode}_$corner
  set result $work/$name.txt
  set log $work/$name.log
  file delete $result
  set ::env(LEVEL) $level
  set ::env(SIGNOFF_MODE) $mode
  set ::env(CORNER) $corner
  set ::env(RESULT) $result
  set ::env(WRITTEN_SDC) $work/$name.sdc
  puts "clock-slew: running $level in $mode at $corner, log in $log"
  set start [clock seconds]
  if {[catch {exec /bin/sh -c "[input TIMER] [info script] > $log 2>&1"} message]} {
    puts "clock-slew: the run stopped: [lindex [split $message \n] 0]"
  }
  set lines {}
  if {[file exists $result]} {
    set handle [open $result]
    set lines [split [string trim [read $handle]] \n]
    close $handle
  }
  if {[lindex $lines end] ne "done"} {
    set reason "no error message"
    if {[file exists $log]} {
      set handle [open $log]
      foreach line [split [read $handle] \n] {
        if {[regexp {^\[ERROR} $line] || ([regexp {^Error} $line] && ![regexp {^\[ERROR} $reason])} {
          set reason $line
        }
      }
      close $handle
    }
    error "$name did not finish: $reason"
  }
  return [list [expr {[clock seconds] - $start}] [lrange $lines 0 end-1]]
}

# Every level, mode and corner, and the report
proc run_check {} {
  set out [input OUT]
  file mkdir [input WORK] [file dirname $out]
  set lines {}
  set broken {}
  set failed 0
  set worst none
  set margin none
  set sdc_limits {}
  foreach level [input LEVELS] {
    foreach mode [input MODES] {
      foreach corner [input CORNERS] {
        if {[catch {session $level $mode $corner} found]} {
          lappend broken $found
          lappend lines "RUN $level $mode $corner ERROR"
          continue
        }
        lassign $found seconds rows
        set clocks 0
        foreach row $rows {
          set rest [lrange [split $row] 1 end]
          switch [lindex [split $row] 0] {
            sdc_limit {
              dict set sdc_limits [string range $row [string length "sdc_limit "] end] 1
            }
            clock {
              incr clocks
              lassign $rest clock - pins - nets - limited - unlimited
              lappend lines "RUN $level $mode $corner $clock pins $pins nets $nets limited $limited unlimited $unlimited seconds $seconds"
              puts "clock-slew: [lindex $lines end]"
              if {$limited == 0} {
                lappend broken "$level $mode $corner $clock: no pin of the tree has a slew limit"
              }
              if {$unlimited > 0} {
                lappend lines "UNCHECKED $level $mode $corner $clock $unlimited pins have no slew limit, the worst of them:"
              }
            }
            unlimited {
              lassign $rest clock slew pin
              lappend lines "UNCHECKED $level $mode $corner $clock $slew ps $pin"
            }
            worst {
              lassign $rest clock slew limit pin
              lappend lines "WORST $level $mode $corner $clock $slew ps limit $limit ps $pin"
              set worst [expr {$worst eq "none" ? $slew : max($worst, $slew)}]
            }
            over {
              lassign $rest clock count
              if {$count > 0} {
                set failed 1
                lappend lines "MISS $level $mode $corner $clock $count pins over their limit"
              }
            }
            over_pin {
              lassign $rest clock slew limit pin
              lappend lines "OVER $level $mode $corner $clock $slew ps limit $limit ps $pin"
            }
            margin {
              lassign $rest clock value slew limit pin
              lappend lines "MARGIN $level $mode $corner $clock $value ps at $pin ($slew ps against $limit ps)"
              set margin [expr {$margin eq "none" ? $value : min($margin, $value)}]
            }
          }
        }
        if {$clocks == 0} {
          lappend broken "$level $mode $corner: no clock found"
        }
      }
    }
  }

  # Write the report
  if {[dict size $sdc_limits]} {
    foreach line [dict keys $sdc_limits] {
      lappend lines "LIMIT constraints: $line"
    }
  } else {
    lappend lines "LIMIT the constraints set no clock-path slew limit: each pin is held to its Liberty max_transition"
    lappend lines "NOTE pins whose Liberty has no max_transition (the SRAMs' clock pins) are listed as UNCHECKED, with their slew"
  }
  foreach reason $broken {
    lappend lines "ERROR $reason"
  }
  if {[llength $broken]} {
    lappend lines "RESULT ERROR"
    set status 2
  } elseif {$failed} {
    lappend lines "RESULT FAIL"
    set status 1
  } else {
    lappend lines "RESULT PASS"
    set status 0
  }
  if {$worst ne "none" && ![llength $broken]} {
    lappend lines "FIGURE clock-slew-worst-ps $worst"
    lappend lines "FIGURE clock-slew-margin-ps $margin"
  }
  set handle [open $out w]
  puts $handle [join $lines \n]
  close $handle
  foreach line $lines {
    if {[regexp {^(MISS|ERROR|LIMIT|NOTE|RESULT|FIGURE)} $line]} {
      puts "clock-slew: $line"
    }
  }
  exit $status
}

# Run a session inside the timer, or drive the sessions from tclsh
if {[info commands read_spef] ne ""} {
  run_session
} elseif {[catch run_check message]} {
  puts "clock-slew: cannot run: $message"
  catch {
    set handle [open $::env(OUT) w]
    puts $handle "ERROR $message\nRESULT ERROR"
    close $handle
  }
  exit 2
}
