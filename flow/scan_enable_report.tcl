# LIBRARIES, LAYOUT AND PARASITICS
set_thread_count $::env(NUM_CORES)
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(STAGE_DB)
if {![info exists ::env(SPEF_FILE)] || $::env(SPEF_FILE) eq ""} {
  error "scan_en tree: no parasitics given (SPEF_FILE)"
}
if {![file exists $::env(SPEF_FILE)]} {
  error "scan_en tree: parasitics $::env(SPEF_FILE) not found"
}
read_spef $::env(SPEF_FILE)

# CONSTRAINTS
# Both sign-off modes hold scan_en by case analysis, which would leave its
# tree untimed. Here the port switches on a clock of its own, with the
# driving cell that the functional constraints give every input, and no
# other constraint or derate.
create_clock -name scan_enable_clock -period 10000
set_input_delay 0 -clock scan_enable_clock [get_ports scan_en]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [get_ports scan_en]
set slew_limit 60.0  ;# ps, the clock-pin limit, which binds no data pin

# WALK
set block [ord::get_db_block]
set port [$block findBTerm scan_en]
if {$port eq "NULL" || [$port getNet] eq "NULL"} {
  error "scan_en tree: the scan_en port has no net"
}

proc sta_pin {iterm} {
  get_pins "[get_full_name [get_cells [[$iterm getInst] getName]]]/[[$iterm getMTerm] getName]"
}

set enables {}
set others {}
set tree_pins {}
set tree_nets {}
set repeaters 0
set level_min ""
set level_max 0
set nets [list [$port getNet]]
set depth 0
while {[llength $nets] > 0} {
  set next {}
  foreach net $nets {
    lappend tree_nets $net
    foreach iterm [$net getITerms] {
      set pin [sta_pin $iterm]
      lappend tree_pins $pin
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
        incr repeaters
        lappend next [[$inst findITerm Y] getNet]
      } elseif {[regexp {^(SDF|ICG)} $master] && [[$iterm getMTerm] getName] eq "SE"} {
        lappend enables $pin
        set level_min [expr {$level_min eq "" ? $depth : min($level_min, $depth)}]
        set level_max [expr {max($level_max, $depth)}]
      } else {
        lappend others $pin
      }
    }
  }
  set nets $next
  incr depth
}
if {[llength $enables] == 0} {
  error "scan_en tree: no enable pin is reached from the scan_en port"
}

# PARASITICS ON THE TREE
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated [dict create]
foreach line [split $annotation \n] {
  if {[regexp {^ (\S+)$} $line -> name]} {
    dict set unannotated $name 1
  }
}
set bare {}
foreach net $tree_nets {
  set driver [$net getFirstOutput]
  set name [expr {$driver eq "NULL" ? "scan_en" : [get_full_name [sta_pin $driver]]}]
  if {[dict exists $unannotated $name]} {
    lappend bare [$net getName]
  }
}
if {[llength $bare] > 0} {
  error "scan_en tree: [llength $bare] of [llength $tree_nets] nets have no parasitics, for example [lindex $bare 0]"
}

# ARRIVALS AT THE ENABLE PINS
proc latest {pins kind} {
  set worst {-1 "" ""}
  foreach pin $pins {
    foreach edge {rise fall} {
      set value [get_property $pin ${kind}_max_$edge]
      if {$value eq ""} {
        error "scan_en tree: [get_full_name $pin] has no $kind"
      }
      if {$value > [lindex $worst 0]} {
        set worst [list $value $pin $edge]
      }
    }
  }
  return $worst
}

proc describe {worst} {
  lassign $worst value pin edge
  format "%.1f ps at %s (%s)" $value [get_full_name $pin] $edge
}

set arrival [latest $enables arrival]
set fall_arrival 0.0
set earliest ""
foreach pin $enables {
  set fall_arrival [expr {max($fall_arrival, [get_property $pin arrival_max_fall])}]
  set time [get_property $pin arrival_max]
  set earliest [expr {$earliest eq "" ? $time : min($earliest, $time)}]
}
if {[llength $others] > 0} {
  set other_arrival [latest $others arrival]
}

# SLEW ON EVERY PIN OF THE TREE
set slew [latest $tree_pins slew]
set over_limit 0
foreach pin $tree_pins {
  if {[get_property $pin slew_max] > $slew_limit} {
    incr over_limit
  }
}

# Liberty's own limit, pin by pin, as the slew check sees it.
set over_liberty 0
set least_slack ""
set least_limit ""
foreach net $tree_nets {
  with_output_to_variable text {report_check_types -max_slew -net [$net getName] -max_count 100000 -digits 2}
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+) \((MET|VIOLATED)\)$} $line -> - limit - slack status]} {
      if {$status eq "VIOLATED"} {
        incr over_liberty
      }
      if {$least_slack eq "" || $slack < $least_slack} {
        set least_slack $slack
        set least_limit $limit
      }
    }
  }
}

# REPORT
set lines [list \
  "scan_en tree at SS with routed parasitics, timed from the port without case analysis or derate" \
  [format "enable pins reached      %d (scan flops and clock gates)" [llength $enables]] \
  [format "other loads              %d" [llength $others]] \
  [format "buffers and inverters    %d on %d nets" $repeaters [llength $tree_nets]] \
  [format "levels                   %d to %d buffers or inverters from the port" $level_min $level_max] \
  "insertion delay          [describe $arrival]" \
  [format "latest enable fall       %.1f ps" $fall_arrival] \
  [format "earliest enable arrival  %.1f ps" $earliest]]
if {[llength $others] > 0} {
  lappend lines "latest other load        [describe $other_arrival]"
}
lappend lines \
  "worst slew               [describe $slew]" \
  [format "pins over %.0f ps          %d of %d (the clock-pin limit)" $slew_limit $over_limit [llength $tree_pins]] \
  [format "pins over max_transition %d of %d (Liberty's limit, %s ps where the slack is least, %s ps)" \
    $over_liberty [llength $tree_pins] $least_limit $least_slack]

set report [open $::env(REPORT_FILE) w]
puts $report [join $lines \n]
puts $report ""
close $report
report_checks -to [lindex $arrival 1] -unconstrained -fields {slew capacitance fanout} -digits 1 >> $::env(REPORT_FILE)
puts [join $lines \n]
