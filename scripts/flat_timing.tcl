# Flat timing across the hierarchy

# Inputs, each from the environment
proc input {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "flat-timing: $name is not set"
  }
  return $::env($name)
}

proc input_file {name} {
  set path [input $name]
  if {![file readable $path]} {
    error "flat-timing: $name: cannot read $path"
  }
  return $path
}

# Slack of the worst path that the options select, or none without one
proc worst_path_slack {args} {
  set worst none
  foreach end [find_timing_paths {*}$args -group_path_count 1] {
    set slack [get_property $end slack]
    if {$worst eq "none" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq "none"} {
    return none
  }
  format %.1f $worst
}

proc lower {a b} {
  if {$a eq "none"} {
    return $b
  }
  if {$b eq "none"} {
    return $a
  }
  expr {min($a, $b)}
}

# Read one corner's cells, the SRAMs and any further views
proc read_libraries {corner args} {
  set libraries [dict get {slow LIBS_SS fast LIBS_FF} $corner]
  foreach lib [concat [input $libraries] [input MACRO_LIBS] $args] {
    read_liberty $lib
  }
}

# Count the instances that no library describes, apart from fill and taps
proc count_boxes {result} {
  set masters {}
  foreach cell [get_cells -hierarchical *] {
    if {![get_property $cell is_hierarchical]} {
      dict incr masters [get_property $cell ref_name]
    }
  }
  set boxes 0
  dict for {master count} $masters {
    if {[get_lib_cells -quiet */$master] eq "" && ![regexp {^(FILLER|TAPCELL|DECAP)} $master]} {
      puts "flat-timing: $count instances of $master have no timing model"
      incr boxes $count
    }
  }
  puts $result "boxes $boxes"
}

proc read_constraints {sdc} {
  set ::clock_tree_built 1
  read_sdc $sdc

  # Derate the SRAMs by 10%, as the slice's constraints do, because they have a typical view only.
  # The top's constraints do not name them.
  set srams [get_lib_cells {*/fakeram_256x128 */fakeram7_128x64}]
  set_timing_derate -cell_delay -early 0.90 $srams
  set_timing_derate -cell_delay -late 1.10 $srams
}

# Count drivers without parasitics, and those of them that drive a load
proc count_unannotated {result} {
  with_output_to_variable text {report_parasitic_annotation -report_unannotated}
  if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]
      || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
    error "flat-timing: unreadable annotation report: $text"
  }
  set loaded {}
  foreach line [split $text \n] {
    if {![regexp {^\s+(\S+)$} $line -> name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      set pin [get_ports -quiet $name]
    }
    if {$pin eq ""} {
      error "flat-timing: unannotated driver $name not found"
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net]] > 1} {
      lappend loaded $name
    }
  }
  puts $result "unannotated [expr {$unannotated + $partial}]"
  puts $result "unannotated_loaded [llength $loaded]"
  foreach name [lrange $loaded 0 9] {
    puts $result "unannotated_pin $name"
  }
}

# Check the constraints for untimed ends and other gaps
proc count_gaps {result file} {
  check_setup -verbose > $file
  set gaps 0
  set handle [open $file]
  foreach line [split [read $handle] \n] {
    if {[regexp -nocase {^warning} $line]} {
      incr gaps
      puts $result "setup_gap $line"
    }
  }
  close $handle
  puts $result "setup_gaps $gaps"
}

# The top with the slices as modules: the checked figures
proc flat_session {result instances} {
  read_libraries [input CORNER]

  # Link the top with the slice as a module
  read_verilog [input_file SLICE_NETLIST]
  read_verilog [input_file TOP_NETLIST]
  link_design [input TOP]
  foreach instance $instances {
    set cell [get_cells -quiet $instance]
    if {$cell eq "" || ![get_property $cell is_hierarchical]} {
      error "flat-timing: $instance is not a module instance"
    }
  }
  count_boxes $result
  read_constraints [input_file SDC_FILE]

  # Read the top's parasitics, then the slice's for each instance
  read_spef [input_file TOP_SPEF]
  foreach instance $instances {
    read_spef -path $instance [input_file SLICE_SPEF]
  }
  count_unannotated $result
  count_gaps $result [input SETUP_CHECK]

  # Slack of the whole design
  puts $result "setup_wns [format %.1f [worst_slack -max]]"
  puts $result "setup_tns [format %.1f [total_negative_slack -max]]"
  puts $result "hold_wns [format %.1f [worst_slack -min]]"
  puts $result "hold_tns [format %.1f [total_negative_slack -min]]"

  # Paths that cross a slice's edge, and those that stay inside one slice
  set boundary [get_pins [lmap instance $instances { string cat $instance /* }]]
  foreach kind {max min} name {setup hold} {
    puts $result "${name}_across [worst_path_slack -path_delay $kind -through $boundary]"
    set inside none
    foreach instance $instances {
      set cells [get_cells $instance/*]
      set inside [lower $inside [worst_path_slack -path_delay $kind -from $cells -to $cells]]
    }
    puts $result "${name}_inside $inside"
  }

  # List the five worst paths of each kind, and write them in full
  foreach kind {max min} name {setup hold} {
    set ends [find_timing_paths -path_delay $kind -group_path_count 5 -sort_by_slack]
    set ranked [lsort -real -index 0 [lmap end $ends { list [get_property $end slack] $end }]]
    foreach entry [lrange $ranked 0 4] {
      lassign $entry slack end
      puts $result [format "path %s %.1f %s %s" $name $slack \
        [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
    }
  }
  set paths [input PATHS]
  report_checks -path_delay max -group_path_count 5 -sort_by_slack -fields {slew capacitance fanout} -digits 1 > $paths
  report_checks -path_delay min -group_path_count 5 -sort_by_slack -fields {slew capacitance fanout} -digits 1 >> $paths
}

# The slice alone, with its own constraints: paths inside it
proc slice_session {result} {
  read_libraries [input CORNER]
  read_verilog [input_file SLICE_NETLIST]
  link_design [input SLICE]
  count_boxes $result
  read_constraints [input_file SLICE_SDC]
  read_spef [input_file SLICE_SPEF]
  count_unannotated $result
  set cells [get_cells *]
  foreach kind {max min} name {setup hold} {
    puts $result "${name}_inside [worst_path_slack -path_delay $kind -from $cells -to $cells]"
  }
}

# The top on the slice's timing views: paths through the slices' pins
proc views_session {result instances} {
  set corner [input CORNER]
  read_libraries $corner [input_file SLICE_VIEWS]/[input SLICE]_$corner.lib
  read_verilog [input_file TOP_NETLIST]
  link_design [input TOP]
  count_boxes $result
  read_constraints [input_file SDC_FILE]
  read_spef [input_file TOP_SPEF]
  count_unannotated $result
  set boundary [get_pins [lmap instance $instances { string cat $instance /* }]]
  foreach kind {max min} name {setup hold} {
    puts $result "${name}_across [worst_path_slack -path_delay $kind -through $boundary]"
  }
}

# One session of the timer
proc run_session {} {
  set level [input LEVEL]
  set result [open [input RESULT] w]
  puts "flat-timing: $level, [input SIGNOFF_MODE] at [input CORNER]"
  switch $level {
    flat {
      flat_session $result [input SLICE_INSTANCES]
    }
    slice {
      slice_session $result
    }
    views {
      views_session $result [input SLICE_INSTANCES]
    }
  }
  puts $result done
  close $result
}

# Run one session and read its figures, or give the reason it did not finish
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
  set ::env(PATHS) $work/paths_${mode}_$corner.rpt
  set ::env(SETUP_CHECK) $work/check_setup_${mode}_$corner.rpt
  puts "flat-timing: running $level in $mode at $corner, log in $log"
  set start [clock seconds]
  if {[catch {exec /bin/sh -c "[input TIMER] [info script] > $log 2>&1"} message]} {
    puts "flat-timing: the run stopped: [lindex [split $message \n] 0]"
  }
  set figures [dict create seconds [expr {[clock seconds] - $start}]]
  if {[file exists $result]} {
    set handle [open $result]
    foreach line [split [read $handle] \n] {
      if {$line ne ""} {
        set words [split $line]
        dict lappend figures [lindex $words 0] [join [lrange $words 1 end]]
      }
    }
    close $handle
  }
  if {![dict exists $figures done]} {
    error "$name did not finish: [last_error $log]"
  }
  return $figures
}

proc value {figures key} {
  if {![dict exists $figures $key]} {
    error "flat-timing: the run wrote no $key"
  }
  lindex [dict get $figures $key] 0
}

# Last error line of a session's log
proc last_error {path} {
  set found "no log"
  if {[file exists $path]} {
    set found "no error message"
    set handle [open $path]
    foreach line [split [read $handle] \n] {
      if {[regexp {^\[ERROR} $line] || ([regexp {^Error} $line] && ![regexp {^\[ERROR} $found])} {
        set found $line
      }
    }
    close $handle
  }
  return $found
}

# Setup and hold WNS of a flow report, none when it is missing
proc flow_slack {path} {
  set found {setup none hold none}
  if {![file exists $path]} {
    return $found
  }
  set handle [open $path]
  foreach line [split [read $handle] \n] {
    if {[regexp {^wns (\S+) ps} $line -> value]} {
      dict set found setup $value
    } elseif {[regexp {^hold wns (\S+) ps} $line -> value]} {
      dict set found hold $value
    }
  }
  close $handle
  return $found
}

proc difference {flat other} {
  if {$flat eq "none" || $other eq "none"} {
    return none
  }
  format %+.1f [expr {$flat - $other}]
}

# Every mode and corner, with the slice alone and the top on views beside the flat run
proc run_check {} {
  set out [input OUT]
  file mkdir [input WORK] [file dirname $out]
  set unannotated_limit 10

  set lines {}
  set failed 0
  set broken {}
  set setup_worst none
  set hold_worst none
  foreach mode [input MODES] {
    foreach corner [input CORNERS] {
      set runs {}
      foreach level {flat slice views} {
        if {[catch {dict set runs $level [session $level $mode $corner]} message]} {
          lappend broken $message
          lappend lines "RUN $mode $corner $level ERROR"
        }
      }
      if {![dict exists $runs flat]} {
        continue
      }
      set flat [dict get $runs flat]
      set setup [value $flat setup_wns]
      set hold [value $flat hold_wns]
      lappend lines [format "RUN %s %s setup_wns %s setup_tns %s hold_wns %s hold_tns %s unannotated %s loaded %s seconds %s" \
        $mode $corner $setup [value $flat setup_tns] $hold [value $flat hold_tns] \
        [value $flat unannotated] [value $flat unannotated_loaded] [value $flat seconds]]
      puts "flat-timing: [lindex $lines end]"

      # Judge what the runs could not time
      dict for {level figures} $runs {
        if {[value $figures boxes] > 0} {
          lappend broken "$level $mode $corner: [value $figures boxes] instances have no timing model"
        }
        if {[value $figures unannotated_loaded] > $unannotated_limit} {
          lappend broken "$level $mode $corner: [value $figures unannotated_loaded] loaded drivers without parasitics"
        }
      }
      if {[value $flat setup_gaps] > 0} {
        lappend broken "flat $mode $corner: check_setup found [value $flat setup_gaps] gaps"
        foreach gap [dict get $flat setup_gap] {
          lappend lines "GAP $mode $corner $gap"
        }
      }
      if {[dict exists $flat unannotated_pin]} {
        foreach pin [dict get $flat unannotated_pin] {
          lappend lines "UNANNOTATED $mode $corner $pin"
        }
      }

      # Judge the slack
      foreach kind {setup hold} slack [list $setup $hold] {
        if {$slack < 0} {
          set failed 1
          lappend lines "MISS $mode $corner $kind $slack ps"
        }
      }
      set setup_worst [lower $setup_worst $setup]
      set hold_worst [lower $hold_worst $hold]

      # Compare paths inside the slices with the slice alone, and paths across their edges with the top on views
      set slice_report [flow_slack [input SLICE_REPORTS]/timing_${mode}_$corner.rpt]
      set top_report [flow_slack [input TOP_REPORTS]/timing_${mode}_$corner.rpt]
      foreach kind {setup hold} {
        set inside [value $flat ${kind}_inside]
        set alone none
        if {[dict exists $runs slice]} {
          set alone [value [dict get $runs slice] ${kind}_inside]
        }
        lappend lines [format "COMPARE %s %s %s inside_slices flat %s slice_alone %s difference %s flow_report_slice %s" \
          $mode $corner $kind $inside $alone [difference $inside $alone] [dict get $slice_report $kind]]
        set across [value $flat ${kind}_across]
        set views none
        if {[dict exists $runs views]} {
          set views [value [dict get $runs views] ${kind}_across]
        }
        lappend lines [format "COMPARE %s %s %s across_boundary flat %s top_with_views %s difference %s flow_report_top %s" \
          $mode $corner $kind $across $views [difference $across $views] [dict get $top_report $kind]]
      }

      foreach path [dict get $flat path] {
        lappend lines "PATH $mode $corner $path"
      }
    }
  }

  # Write the report
  set view [input SLICE_VIEWS]/[input SLICE]_slow.lib
  if {[file exists $view] && [file mtime $view] > [file mtime [input TOP_NETLIST]]} {
    lappend lines "NOTE the slice's views are newer than the top's final netlist, so the top was laid out on earlier views"
  }
  lappend lines "NOTE parasitics: one extraction of each level, read at both corners"
  lappend lines "NOTE SRAM derate 0.90 early and 1.10 late in every run, as in the slice's constraints"
  lappend lines "NOTE flow_report figures are the flow's final reports of the whole level, port paths included"
  lappend lines "LIMIT slack_ps_min 0"
  lappend lines "LIMIT unannotated_loaded_max $unannotated_limit"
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
  if {$setup_worst ne "none" && ![llength $broken]} {
    lappend lines "FIGURE flat-timing-setup-wns $setup_worst"
    lappend lines "FIGURE flat-timing-hold-wns $hold_worst"
  }
  set handle [open $out w]
  puts $handle [join $lines \n]
  close $handle
  foreach line $lines {
    if {[regexp {^(MISS|ERROR|COMPARE .* hold|RESULT|FIGURE)} $line]} {
      puts "flat-timing: $line"
    }
  }
  exit $status
}

# Run a session inside the timer, or drive the sessions from tclsh
if {[info commands read_spef] ne ""} {
  run_session
} elseif {[catch run_check message]} {
  puts "flat-timing: cannot run: $message"
  catch {
    set handle [open $::env(OUT) w]
    puts $handle "ERROR $message\nRESULT ERROR"
    close $handle
  }
  exit 2
}
