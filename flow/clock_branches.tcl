# CLOCK BRANCHES
# The clk tree of a stage database by gated branch: every clock gate on clk,
# and the free branch of the registers that no gate feeds. For each branch,
# at the slow corner of the functional mode: the insertion from the clk port
# to the gate's clock pin, from the gate to its sinks, the levels of buffers
# below the gate, the leaves and their cluster sizes, the clock wire (half
# perimeter of each net below the gate, or routed length on a routed
# database), where the gate stands against its sinks' centre and against the
# clk pin, and its port registers against the mean of all port registers.
#
# Reads STAGE_DB (a .odb), SPEF_FILE where the stage is routed and extracted,
# and writes REPORT_FILE (a table, tab separated) and its summary to stdout.
source [file join [file dirname [file normalize [info script]]] open_stage.tcl]
source $flow_dir/clock_report.tcl
set ::clock_tree_built 1
open_stage $::env(STAGE_DB)
if {[info exists ::env(SPEF_FILE)] && $::env(SPEF_FILE) ne ""} {
  foreach scene $scenes {
    read_spef -corner $scene $::env(SPEF_FILE)
  }
  set wire_source routed
} else {
  estimate_parasitics -placement
  set wire_source hpwl
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clk_term [$block findBTerm clk]
set clk_net [$clk_term getNet]
set clk_box [$clk_term getBBox]
set clk_pin [list [expr {([$clk_box xMin] + [$clk_box xMax]) / 2.0 / $dbu}] [expr {([$clk_box yMin] + [$clk_box yMax]) / 2.0 / $dbu}]]

proc um_center {inst} {
  global dbu
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

proc net_wire {net} {
  global dbu wire_source
  if {$wire_source eq "routed"} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      return [expr {[$wire getLength] / double($dbu)}]
    }
  }
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [um_center [$iterm getInst]] x y
    lappend xs $x
    lappend ys $y
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  }
  if {[llength $xs] < 2} {
    return 0.0
  }
  expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}
}

proc is_gate {master} {
  string match ICG* [$master getName]
}

proc is_repeater {master} {
  regexp {^(BUF|INV|CKINV|HB)} [$master getName]
}

# WALK
# From the clk port down. A branch starts at a region gate (the RTL's clock
# gate wrapper); the free branch holds what no region gate lies above. The
# gates that synthesis inferred count as a level of the branch they are in. Each sink records its branch, its depth in
# repeaters below the branch's head and its leaf driver.
set branches [dict create]
set branch_nets [dict create]
set inner_gates [dict create]
set sinks {}
proc add_branch {name gate depth_to_gate} {
  global branches
  dict set branches $name [dict create gate $gate gate_depth $depth_to_gate]
}
add_branch free "" 0
set queue [list [list $clk_net free 0 0]]
set port_depth [dict create]
while {[llength $queue] > 0} {
  set queue [lassign $queue item]
  lassign $item net branch depth total
  dict lappend branch_nets $branch $net
  set driver [$net getFirstOutput]
  set driver_inst [expr {$driver eq "NULL" ? "" : [$driver getInst]}]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[is_gate $master]} {
      if {[$iterm getMTerm] ne [$master findMTerm CLK]} continue
      set name [$inst getName]
      if {$branch eq "free" && [string match *.u_icg [string map {\\ ""} $name]]} {
        add_branch $name $inst $total
        lappend queue [list [[$inst findITerm GCLK] getNet] $name 0 $total]
      } else {
        dict incr inner_gates $branch
        lappend queue [list [[$inst findITerm GCLK] getNet] $branch [expr {$depth + 1}] [expr {$total + 1}]]
      }
    } elseif {[is_repeater $master] && ![$master isBlock]} {
      set out [$inst findITerm Y]
      if {$out ne "NULL" && [$out getNet] ne "NULL"} {
        lappend queue [list [$out getNet] $branch [expr {$depth + 1}] [expr {$total + 1}]]
      }
    } elseif {[$master isBlock] || [[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] eq "CLK"} {
      lappend sinks [list $iterm $branch $depth $driver_inst]
    }
  }
}

# ARRIVALS
set scene func_slow
set port_names [port_registers $scene]
set port_times {}
set records {}
foreach sink $sinks {
  lassign $sink iterm branch depth leaf
  set inst [$iterm getInst]
  set pin [get_pins -quiet "[get_full_name [get_cells [$inst getName]]]/[[$iterm getMTerm] getName]"]
  set time [expr {$pin eq "" ? "" : [clock_arrival $pin clk $scene]}]
  if {$time eq ""} continue
  set port [dict exists $port_names [string map {\\ ""} [$inst getName]]]
  if {$port} {
    lappend port_times $time
  }
  lappend records [list $branch $time $depth $leaf $port [$inst getName] [[$inst getMaster] isBlock]]
}
if {[llength $port_times] == 0} {
  error "no port register has a clk arrival"
}
set port_mean [expr {[tcl::mathop::+ {*}$port_times] / [llength $port_times]}]
set all_mean [expr {[tcl::mathop::+ {*}[lmap record $records {lindex $record 1}]] / [llength $records]}]

proc mean {values} {
  if {[llength $values] == 0} {return ""}
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

set register_times [lmap record [lsearch -all -inline -exact -index 6 $records 0] {lindex $record 1}]
set spread [format "registers %d from %.1f to %.1f ps, spread %.1f ps" [llength $register_times] \
  [tcl::mathfunc::min {*}$register_times] [tcl::mathfunc::max {*}$register_times] \
  [expr {[tcl::mathfunc::max {*}$register_times] - [tcl::mathfunc::min {*}$register_times]}]]

set report [open $::env(REPORT_FILE) w]
puts $report "# clk by gated branch, $scene, wires: $wire_source; [llength $records] sinks, mean arrival [format %.1f $all_mean] ps, port registers [llength $port_times] at a mean of [format %.1f $port_mean] ps"
puts $report "# $spread"
puts $report "# clk pin at ([format %.1f [lindex $clk_pin 0]], [format %.1f [lindex $clk_pin 1]]) um"
set header {branch sinks macros macro_late_ps inner_gates gate_ps below_min below_mean below_max arrival_mean levels leaves leaf_mean leaf_max wire_um gate_x gate_y to_sinks_um to_clk_um sink_x sink_y port_regs port_offset_ps}
puts $report [join $header \t]
set rows {}
dict for {name branch} $branches {
  set mine [lsearch -all -inline -exact -index 0 $records $name]
  if {[llength $mine] == 0} continue
  set gate [dict get $branch gate]
  set registers [lsearch -all -inline -exact -index 6 $mine 0]
  if {[llength $registers] == 0} {
    set registers $mine
  }
  set times [lmap record $registers {lindex $record 1}]
  set gate_ps 0.0
  if {$gate ne ""} {
    set gate_pin [get_pins "[get_full_name [get_cells [$gate getName]]]/CLK"]
    set gate_ps [clock_arrival $gate_pin clk $scene]
  }
  set below [lmap time $times {expr {$time - $gate_ps}}]
  set depths [lmap record $registers {lindex $record 2}]
  set macro_times [lmap record [lsearch -all -inline -exact -index 6 $mine 1] {lindex $record 1}]
  set macro_late [expr {[llength $macro_times] ? [format %+.1f [expr {[tcl::mathfunc::max {*}$macro_times] - [mean $times]}]] : "-"}]
  set leaves [dict create]
  set xs {}
  set ys {}
  set macros 0
  set port_offsets {}
  foreach record $mine {
    lassign $record - time - leaf port inst_name is_macro
    dict incr leaves $leaf
    lassign [um_center [$block findInst $inst_name]] x y
    lappend xs $x
    lappend ys $y
    incr macros $is_macro
    if {$port} {
      lappend port_offsets [expr {$time - $port_mean}]
    }
  }
  set sizes [dict values $leaves]
  set wire 0.0
  foreach net [dict get $branch_nets $name] {
    set wire [expr {$wire + [net_wire $net]}]
  }
  set centre [list [mean $xs] [mean $ys]]
  if {$gate ne ""} {
    set place [um_center $gate]
  } else {
    set place $clk_pin
  }
  set row [list [string map {\\ ""} $name] [llength $mine] $macros $macro_late [expr {[dict exists $inner_gates $name] ? [dict get $inner_gates $name] : 0}] [format %.1f $gate_ps] \
    [format %.1f [tcl::mathfunc::min {*}$below]] [format %.1f [mean $below]] [format %.1f [tcl::mathfunc::max {*}$below]] \
    [format %.1f [mean $times]] "[tcl::mathfunc::min {*}$depths]-[tcl::mathfunc::max {*}$depths]" \
    [dict size $leaves] [format %.1f [mean $sizes]] [tcl::mathfunc::max {*}$sizes] [format %.0f $wire] \
    [format %.1f [lindex $place 0]] [format %.1f [lindex $place 1]] \
    [format %.1f [expr {hypot([lindex $place 0] - [lindex $centre 0], [lindex $place 1] - [lindex $centre 1])}]] \
    [format %.1f [expr {hypot([lindex $place 0] - [lindex $clk_pin 0], [lindex $place 1] - [lindex $clk_pin 1])}]] \
    [format %.1f [lindex $centre 0]] [format %.1f [lindex $centre 1]] \
    [llength $port_offsets] [expr {[llength $port_offsets] ? [format %+.1f [mean $port_offsets]] : "-"}]]
  lappend rows $row
}
foreach row [lsort -index 1 -integer -decreasing $rows] {
  puts $report [join $row \t]
}
close $report
puts "clock branches: [llength $rows] branches, [llength $records] sinks, $spread, port registers [llength $port_times] at a mean of [format %.1f $port_mean] ps, written to $::env(REPORT_FILE)"
