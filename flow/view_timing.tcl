set mode $::env(TIMING_MODE)
set corner $::env(TIMING_CORNER)
set stem $::env(TIMING_DIR)/${mode}_$corner
set_thread_count 1
suppress_message STA 1212

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_verilog $::env(NETLIST_FILE)
link_design fld_top

# CONSTRAINTS
# The port budgets count from the mean clock arrival at the registers, so the
# parasitics are read before the constraints ask for it. They are read again
# afterwards, as sign-off does, since the arrival query keeps each net's
# reduced model.
read_spef $::env(SPEF_FILE)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
# The port gates are held open, as in the views and in operation, so that the
# shift sessions do not time rst_n through them to the outputs.
set_case_analysis 1 [get_pins {u_core_reset_sync.u_port_bypass/Y u_ring_reset_sync.u_port_bypass/Y}]

# The timer still gives a gate the slew of its held input, 127 to 174 ps
# from the gates' reset tree at SS, which put n_ring_out[0] 7.1 ps behind its
# view (run r26). The arcs from every input that the held nets reach through
# buffers and inverters are disabled, as the view writer leaves them out.
set held_nets [get_nets -of_objects [get_pins {u_core_reset_sync.u_port_bypass/Y u_ring_reset_sync.u_port_bypass/Y}]]
while {[llength $held_nets] > 0} {
  set next_nets {}
  foreach net $held_nets {
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $pin]
      set outputs [get_pins -of_objects $cell -filter "direction == output"]
      if {[regexp {^(BUF|INV|HB)} [get_property $cell ref_name]]} {
        lappend next_nets [get_nets -of_objects $outputs]
        continue
      }
      foreach output $outputs {
        set_disable_timing $cell -from [get_property $pin lib_pin_name] -to [get_property $output lib_pin_name]
      }
    }
  }
  set held_nets $next_nets
}
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
read_spef $::env(SPEF_FILE)
write_sdc -no_timestamp -digits 6 $stem.sdc

# PARASITICS
# Unused outputs (tie cells, spare SRAM read bits) have no wire to annotate,
# so only drivers with a load count as unannotated.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation]} {
  error "cannot read report_parasitic_annotation"
}
set unannotated 0
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  set net [get_nets -quiet -of_objects [get_pins $name]]
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
    incr unannotated
  }
}

proc worst_slack {args} {
  set worst ""
  foreach path [find_timing_paths {*}$args -group_path_count 1] {
    set slack [$path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    return none
  }
  return [format %.1f [sta::time_sta_ui $worst]]
}

proc violations {side} {
  set count 0
  foreach path [find_timing_paths -path_delay $side -group_path_count 1000000 -slack_max 0] {
    if {[$path slack] < 0} {
      incr count
    }
  }
  return $count
}

# INTERFACES
# Ports by edge and clock, as the constraints group them.
set interfaces [dict create \
  west  {w_valid w_type* w_flit* w_crd_*} \
  east  {e_*} \
  south {s_alloc_*} \
  north {n_err_report*} \
  ring  {n_ring_in* n_ring_out*} \
  scan  {scan_en test_mode scan_in* scan_out* scan_ring_in scan_ring_out} \
  reset {rst_n ring_rst_n}]
set inputs [all_inputs]
set ends {}
dict for {name patterns} $interfaces {
  set from {}
  set to {}
  foreach port [get_ports $patterns] {
    if {$port in $inputs} {
      lappend from $port
    } else {
      lappend to $port
    }
  }
  dict set ends $name [list $from $to]
}

# SUMMARY
set summary [open $stem.tsv w]
puts $summary "mode\t$mode"
puts $summary "corner\t$corner"
puts $summary "spef\t$::env(SPEF_FILE)"
puts $summary "unannotated\t$unannotated"
puts $summary "setup_wns\t[worst_slack -path_delay max]"
puts $summary "setup_tns\t[format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]"
puts $summary "hold_wns\t[worst_slack -path_delay min]"
puts $summary "setup_violations\t[violations max]"
puts $summary "hold_violations\t[violations min]"
dict for {name found} $ends {
  lassign $found from to
  set slacks {}
  foreach side {max min} {
    lappend slacks [expr {[llength $from] ? [worst_slack -path_delay $side -from $from] : "-"}]
    lappend slacks [expr {[llength $to] ? [worst_slack -path_delay $side -to $to] : "-"}]
  }
  puts $summary "port_$name\t[join $slacks \t]"
}
close $summary

# PATHS AT THE PORTS
set report $stem.rpt
set channel [open $report w]
puts $channel "Mode $mode, corner $corner, [file tail $::env(NETLIST_FILE)] with $::env(SPEF_FILE)\n"
close $channel
report_wns -digits 1 >> $report
report_tns -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
dict for {name found} $ends {
  foreach ports $found direction {INPUTS OUTPUTS} option {-from -to} {
    if {![llength $ports]} {
      continue
    }
    foreach side {max min} check {SETUP HOLD} {
      set channel [open $report a]
      puts $channel "\n[string toupper $name] $direction, $check"
      close $channel
      report_checks -path_delay $side $option $ports -group_path_count 3 -format full_clock_expanded \
        -fields {slew cap fanout} -digits 1 >> $report
    }
  }
}

# ARCS OF THE VIEWS
# Clock-to-output at one output of each interface, as a Liberty view of the
# same parasitics gives it: from the clock port, without the derates, at the
# port's load and the clock port's slew. The derates stay off, so this comes
# after every other figure and report.
set arc_ports [dict create \
  func {w_crd_home e_home_valid s_alloc_ready n_err_report[0] n_ring_out[0]} \
  shift {w_crd_home e_home_valid s_alloc_ready n_err_report[0] n_ring_out[0] scan_out[0] scan_ring_out}]
set clock_ports [lmap clock [all_clocks] { get_full_name [lindex [get_property $clock sources] 0] }]
unset_timing_derate
set summary [open $stem.tsv a]
foreach name [dict get $arc_ports $mode] {
  set port [get_ports $name]
  set arc [list $name]
  foreach side {min max} {
    sta::redirect_string_begin
    report_checks -path_delay $side -to $port -format full_clock_expanded -digits 3
    set text [sta::redirect_string_end]
    if {![regexp -line {^\s*[-\d.]+\s+([-\d.]+)\s+[v^] (\S+) \(in\)$} $text -> clock_in clock_port] ||
        ![regexp -line {^\s*([-\d.]+)\s+data arrival time$} $text -> arrival]} {
      error "cannot read the path to $name"
    }
    if {$clock_port ni $clock_ports} {
      error "the path to $name starts at $clock_port, not at a clock port"
    }
    if {$side eq "min"} {
      set clock_pin [sta::get_port_pin [get_ports $clock_port]]
      lappend arc $clock_port [format %.2f [get_property $clock_pin slew_max_rise]] \
        [format %.2f [sta::capacitance_sta_ui [sta::port_ext_pin_cap $port max]]]
    }
    lappend arc [format %.2f [expr {$arrival - $clock_in}]]
  }
  puts $summary "clock_to_output\t[join $arc \t]"
}
close $summary
