# The middle of the early and late arrival of the clock's rising edge, in
# ps, or nothing where the clock does not reach the pin.
proc clock_arrival {pin clock scene} {
  with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
  if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return ""
}

# Registers at the end of a path from an input port that no clock is on, or
# at the start of one to an output port, by name.
proc port_registers {scenes} {
  set inputs {}
  foreach port [all_inputs] {
    if {[llength [get_clocks -quiet [get_full_name $port]]] == 0} {
      lappend inputs $port
    }
  }
  set registers [dict create]
  foreach end [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 \
      -endpoint_path_count 1 -unique_paths_to_endpoint -scenes $scenes] {
    dict set registers [get_full_name [[get_property $end endpoint] instance]] 1
  }
  foreach end [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 \
      -endpoint_path_count 1000 -unique_paths_to_endpoint -scenes $scenes] {
    set start [get_property $end startpoint]
    if {[$start instance] ne "NULL"} {
      dict set registers [get_full_name [$start instance]] 1
    }
  }
  return $registers
}

# Clock arrival at the registers on port paths, per clock and scene. Each
# register counts the middle of its early and late arrival, as the port
# budgets do.
proc report_port_clocks {clocks scenes path} {
  set clock_pins [dict create]
  foreach pin [all_registers -edge_triggered -clock_pins] {
    dict set clock_pins [get_full_name [$pin instance]] $pin
  }
  set macro_pins {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master isBlock]} {
        set cells [get_cells -quiet -filter "ref_name == [$master getName]" *]
        lappend macro_pins {*}[get_pins -quiet -of_objects $cells -filter is_clock]
      }
    }
  }

  set registers [port_registers $scenes]

  set report [open $path w]
  set failures {}
  foreach clock $clocks {
    if {[llength [get_clocks -quiet $clock]] == 0} {
      lappend failures "clock $clock is not defined"
      continue
    }
    if {![get_property [get_clocks $clock] is_propagated]} {
      lappend failures "clock $clock has no propagated tree"
      continue
    }
    foreach scene $scenes {
      set times {}
      foreach name [dict keys $registers] {
        if {[dict exists $clock_pins $name]} {
          set time [clock_arrival [dict get $clock_pins $name] $clock $scene]
          if {$time ne ""} {
            lappend times [list $time $name]
          }
        }
      }
      set macro_times {}
      foreach pin $macro_pins {
        set time [clock_arrival $pin $clock $scene]
        if {$time ne ""} {
          lappend macro_times $time
        }
      }
      if {[llength $times] == 0} {
        lappend failures "no register on a port path of $clock has a clock arrival in $scene"
        continue
      }
      set count [llength $times]
      set mean [expr {[tcl::mathop::+ {*}[lmap pair $times {lindex $pair 0}]] / $count}]
      set sorted [lsort -real -index 0 $times]
      lassign [lindex $sorted 0] low low_name
      lassign [lindex $sorted end] high high_name
      set line [format "%-8s %-9s registers %5d latency min %7.1f mean %7.1f max %7.1f ps, skew %5.1f ps, farthest from mean %5.1f ps" \
        $clock $scene $count $low $mean $high [expr {$high - $low}] [expr {max($high - $mean, $mean - $low)}]]
      puts $line
      puts $report $line
      puts $report "  earliest $low_name"
      puts $report "  latest   $high_name"
      if {[llength $macro_times] > 0} {
        set line [format "%-8s %-9s macro clock pins %d, from the register mean %+.1f to %+.1f ps" $clock $scene \
          [llength $macro_times] [expr {[tcl::mathfunc::min {*}$macro_times] - $mean}] [expr {[tcl::mathfunc::max {*}$macro_times] - $mean}]]
        puts $line
        puts $report $line
      }
    }
  }
  close $report
  if {[llength $failures] > 0} {
    error "clock report: [join $failures {; }]"
  }
}
