set flow_dir [file dirname [file normalize [info script]]]
set scan_enable_split 0
set scan_enable_keep 0
source $flow_dir/floorplan_settings.tcl
source $flow_dir/route_settings.tcl
# A level's own settings follow and change what they name.
if {[info exists ::env(FLD_SETTINGS)]} {
  if {[file exists $::env(FLD_SETTINGS)/floorplan_settings.tcl]} {
    source $::env(FLD_SETTINGS)/floorplan_settings.tcl
  }
  if {[file exists $::env(FLD_SETTINGS)/route_settings.tcl]} {
    source $::env(FLD_SETTINGS)/route_settings.tcl
  }
}
set_thread_count $::env(NUM_CORES)

# Every stage after placement times both sign-off modes, each at the slow
# corner and the fast one, with the macros' typical view in both.
set modes {func shift}
set corners {slow fast}
set scenes {}
foreach mode $modes {
  foreach corner $corners {
    lappend scenes ${mode}_$corner
  }
}

proc open_stage {database} {
  global modes corners dont_use signal_layers clock_layers clock_wire_layer

  # LIBRARIES
  # A cell takes its pins and arcs from the first library read, so the slow
  # ones come first. An arc that only the fast library has is then left out,
  # rather than timed with the fast tables at the slow corner.
  set libs $::env(SLOW_LIB_FILES)
  foreach lib $::env(FAST_LIB_FILES) {
    if {$lib ni $libs} {
      lappend libs $lib
    }
  }
  foreach lib $libs {
    read_liberty $lib
  }
  read_db $database

  # MODES AND SCENES
  foreach mode $modes {
    set_mode $mode
  }
  foreach mode $modes {
    foreach corner $corners {
      define_scene ${mode}_$corner -mode $mode -liberty $::env([string toupper $corner]_LIB_FILES)
    }
  }
  read_constraints

  # ESTIMATES AND LIMITS
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer $clock_wire_layer
  set_routing_layers -signal $signal_layers -clock $clock_layers
  set_dont_use $dont_use
  global scan_enable_keep
  if {$scan_enable_keep} {
    keep_scan_enable_tree
  }
}

# Each mode reads its own constraints, as sign-off does. Behind the tree,
# every clock of both modes is propagated.
proc read_constraints {} {
  read_sdc -mode shift $::env(SHIFT_SDC_FILE)
  read_sdc -mode func $::env(SDC_FILE)
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    foreach mode {shift func} {
      set_mode $mode
      set_propagated_clock [all_clocks]
    }
  }
  set_mode func
}

# A speed grade may split every net of the scan_en tree that drives more than
# scan_enable_fanout loads after repair, which can merge the stitched tree.
# The loads go in groups by place, each behind a buffer of its own at the
# middle of its group; detailed placement legalizes them after the stage.

proc split_scan_enable_nets {} {
  global scan_enable_fanout scan_enable_split_buffer
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $scan_enable_split_buffer]
  set nets [list [[$block findBTerm scan_en] getNet]]
  set split 0
  while {[llength $nets] > 0} {
    set next {}
    foreach net $nets {
      set loads {}
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        lappend loads $iterm
        set inst [$iterm getInst]
        if {[regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
          lappend next [[$inst findITerm Y] getNet]
        }
      }
      if {[llength $loads] <= $scan_enable_fanout} continue
      set groups [expr {([llength $loads] + $scan_enable_fanout - 1) / $scan_enable_fanout}]
      set size [expr {([llength $loads] + $groups - 1) / $groups}]
      puts "scan_en tree: [$net getName] drives [llength $loads] loads, split in $groups"
      set sorted [lsort -integer -index 1 [lmap iterm $loads {
        set box [[$iterm getInst] getBBox]
        list $iterm [expr {[$box xMin] + [$box xMax]}] [expr {[$box yMin] + [$box yMax]}]
      }]]
      for {set start 0} {$start < [llength $sorted]} {incr start $size} {
        set group [lrange $sorted $start [expr {$start + $size - 1}]]
        set buffer [odb::dbInst_create $block $master "scan_en_split_$split"]
        set out [odb::dbNet_create $block "scan_en_split_net_$split"]
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $out
        set sum_x 0
        set sum_y 0
        foreach load $group {
          [lindex $load 0] disconnect
          [lindex $load 0] connect $out
          incr sum_x [lindex $load 1]
          incr sum_y [lindex $load 2]
        }
        $buffer setLocation [expr {$sum_x / (2 * [llength $group])}] [expr {$sum_y / (2 * [llength $group])}]
        $buffer setPlacementStatus PLACED
        incr split
      }
    }
    set nets $next
  }
  if {$split > 0} {
    global_connect
    puts "scan_en tree: $split buffers added to split wide nets"
  }
}

# Behind placement both modes hold scan_en constant, so repair sees neither
# timing nor slew on its tree and may shrink the buffers that placement
# sized for it. A level can keep the tree's cells as placement left them.
proc keep_scan_enable_tree {} {
  set block [ord::get_db_block]
  set nets [list [[$block findBTerm scan_en] getNet]]
  set kept 0
  while {[llength $nets] > 0} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
          if {![$inst isDoNotTouch]} {
            $inst setDoNotTouch 1
            incr kept
          }
          lappend next [[$inst findITerm Y] getNet]
        }
      }
    }
    set nets $next
  }
  puts "scan_en tree: $kept buffers and inverters kept as they are"
}

# Setup first, then hold with the delay cells allowed. A delay cell can be
# left driving a long wire to a macro pin beyond its slew limit, so slew is
# repaired once more and the hold that this costs is mended with buffers.
proc repair_stage {} {
  global setup_margin hold_margin hold_delay_cells dont_use scan_enable_split
  repair_design
  repair_timing -setup -setup_margin $setup_margin
  unset_dont_use $hold_delay_cells
  repair_timing -hold -hold_margin $hold_margin
  set_dont_use $dont_use
  repair_design
  repair_timing -hold -hold_margin $hold_margin
  if {$scan_enable_split} {
    split_scan_enable_nets
  }
}

# Repair regroups the stitched scan_en tree, so it is traced again from the
# port. Every scan flop and clock gate must have its enable below buffers or
# inverters, none on the port's own net, and no net of the tree may drive
# more than scan_enable_fanout loads. Returns the failures.
proc check_scan_enable_tree {} {
  global scan_enable_fanout
  set block [ord::get_db_block]
  set port_net [[$block findBTerm scan_en] getNet]
  set reached [dict create]
  set port_pins 0
  set widest 0
  set levels 0
  set nets [list $port_net]
  while {[llength $nets] > 0} {
    set next {}
    foreach net $nets {
      set loads 0
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        incr loads
        set inst [$iterm getInst]
        if {[regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
          lappend next [[$inst findITerm Y] getNet]
        } elseif {[[$iterm getMTerm] getName] eq "SE"} {
          dict set reached [$inst getName] 1
          if {$net eq $port_net} {
            incr port_pins
          }
        }
      }
      set widest [expr {max($widest, $loads)}]
    }
    set nets $next
    incr levels
  }
  set enables 0
  set missing 0
  foreach inst [$block getInsts] {
    if {[regexp {^(SDFH|ICG)} [[$inst getMaster] getName]]} {
      incr enables
      if {![dict exists $reached [$inst getName]]} {
        incr missing
      }
    }
  }
  set summary "$enables enable pins, $missing off the tree, $port_pins on the port's net, $levels levels, widest net drives $widest loads"
  puts "scan_en tree: $summary"
  if {$missing > 0 || $port_pins > 0 || $widest > $scan_enable_fanout} {
    return [list "scan_en tree: $summary"]
  }
  return {}
}

# Timing summary of every scene, in ps, into a report file and the log.
proc report_stage_timing {stage} {
  global scenes
  set path $::env(REPORTS_DIR)/${stage}_timing.rpt
  set report [open $path w]
  foreach scene $scenes {
    puts $report [format "%-10s setup WNS %7.1f TNS %9.1f hold WNS %7.1f TNS %9.1f" $scene \
      [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
      [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
  }
  puts $report [format "limits: %d slew, %d capacitance, %d fanout violations" [sta::max_slew_violation_count] \
    [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
  close $report
  report_checks -path_delay max -scenes func_slow -group_path_count 10 -format end >> $path
  report_checks -path_delay max -scenes func_slow -group_path_count 5 -fields {capacitance slew fanout} >> $path
  foreach scene $scenes {
    report_checks -path_delay min -scenes $scene -group_path_count 10 -format end >> $path
  }
  report_checks -path_delay min -scenes func_fast -group_path_count 3 -fields {capacitance slew fanout} >> $path
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $path
  report_design_area >> $path
  set channel [open $path]
  set text [read $channel]
  close $channel
  puts [join [lrange [split $text \n] 0 [llength $scenes]] \n]
}
