source [file join [file dirname [file dirname [file normalize [info script]]]] flow open_stage.tcl]
source $flow_dir/clock_report.tcl
set started [clock seconds]
set ::clock_tree_built 1
open_stage $::env(ECO_START_DB)

# SIGN-OFF PARASITICS
# They are read ahead of the edits. A net that an edit touches then loses its
# extracted wires and is estimated from the placement, and every other net
# keeps the released extraction.
foreach scene $scenes {
  read_spef -corner $scene $::env(ECO_START_SPEF)
}
remove_fillers

set block [ord::get_db_block]
set db [ord::get_db]

# START STATE
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  lsort $pins
}

proc wire_size {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return ""
  }
  list [$wire getLength] [$wire length]
}

proc signal_nets {} {
  lmap net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set net
  }
}

set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [$inst getPlacementStatus] [$inst getLocation] \
    [$inst getOrient] [[$inst getMaster] getName]]
}
set start_nets [dict create]
set start_wires [dict create]
foreach net [signal_nets] {
  dict set start_nets [$net getName] [net_pins $net]
  dict set start_wires [$net getName] [wire_size $net]
}

proc changed_nets {} {
  global start_nets
  set changed {}
  foreach net [signal_nets] {
    set name [$net getName]
    if {![dict exists $start_nets $name] || [dict get $start_nets $name] ne [net_pins $net]} {
      lappend changed $net
    }
  }
  return $changed
}

proc new_cells {} {
  global start_cells
  lmap inst [[ord::get_db_block] getInsts] {
    if {[dict exists $start_cells [$inst getName]]} continue
    set inst
  }
}

# Only new cells may move. The start cells are locked while the placer runs
# and get their own status back afterwards.
proc lock_start_cells {} {
  global start_cells
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $start_cells [$inst getName]]} {
      $inst setPlacementStatus LOCKED
    }
  }
}

proc release_start_cells {} {
  global start_cells
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $start_cells [$inst getName]]} {
      $inst setPlacementStatus [lindex [dict get $start_cells [$inst getName]] 0]
    }
  }
}

# A cell of the clock tree, or a clock gate: it drives a clock net.
proc clock_cell {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

proc legalize_new_cells {} {
  lock_start_cells
  detailed_placement
  release_start_cells
}

# Start timing
set start_slack [dict create]
foreach scene $scenes {
  dict set start_slack $scene [list [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
}
set start_limits [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] \
  [sta::max_fanout_violation_count]]

# GLOBAL ROUTING SESSION
# The session is opened ahead of the edits, so that the router follows every
# net that they touch.
dict for {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# EDITS
# The database escapes the brackets in the names of instances and nets that
# are no bus bits, and the edit file gives them bare, so a name is looked up
# as given and then escaped. New names are escaped in the same way.
proc escaped {name} {
  string map {[ \\[ ] \\]} $name
}

proc find_object {kind name} {
  set block [ord::get_db_block]
  foreach candidate [list $name [escaped $name]] {
    set object [$block find$kind $candidate]
    if {$object ne "NULL"} {
      return $object
    }
  }
  error "no [dict get {Inst instance Net net} $kind] $name"
}

proc find_pin {inst_name pin} {
  set iterm [[find_object Inst $inst_name] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "instance $inst_name has no pin $pin"
  }
  return $iterm
}

proc disconnect_pin {iterm} {
  global touched_nets
  set net [$iterm getNet]
  if {$net ne "NULL"} {
    dict set touched_nets [$net getName] 1
    $iterm disconnect
  }
}

proc apply_edit {command arguments} {
  global block db touched_nets clock_edits
  set counts {cell 2 remove 1 net 1 connect 3 disconnect 2 clock 3}
  if {![dict exists $counts $command]} {
    error "unknown command $command"
  }
  if {[llength $arguments] != [dict get $counts $command]} {
    error "$command takes [dict get $counts $command] arguments"
  }
  switch $command {
    cell {
      lassign $arguments name master_name
      set master [$db findMaster $master_name]
      if {$master eq "NULL"} {
        error "no library cell $master_name"
      }
      if {![catch {find_object Inst $name}]} {
        error "instance $name exists already"
      }
      odb::dbInst_create $block $master [escaped $name]
    }
    remove {
      set inst [find_object Inst [lindex $arguments 0]]
      foreach iterm [$inst getITerms] {
        disconnect_pin $iterm
      }
      odb::dbInst_destroy $inst
    }
    net {
      set name [lindex $arguments 0]
      if {![catch {find_object Net $name}]} {
        error "net $name exists already"
      }
      set net [odb::dbNet_create $block [escaped $name]]
      dict set touched_nets [$net getName] 1
    }
    connect {
      lassign $arguments inst_name pin net_name
      set iterm [find_pin $inst_name $pin]
      set net [find_object Net $net_name]
      disconnect_pin $iterm
      $iterm connect $net
    }
    disconnect {
      disconnect_pin [find_pin {*}$arguments]
    }
    clock {
      lassign $arguments inst_name pin gate_name
      find_pin $inst_name $pin
      find_object Inst $gate_name
      lappend clock_edits $arguments
    }
  }
}

# Edit file
set touched_nets [dict create]
set clock_edits {}
set channel [open $::env(ECO_EDITS)]
set line_number 0
while {[gets $channel line] >= 0} {
  incr line_number
  set words [regexp -all -inline {\S+} [regsub {(^|\s)#.*} $line ""]]
  if {[llength $words] == 0} continue
  if {[catch {apply_edit [lindex $words 0] [lrange $words 1 end]} message]} {
    close $channel
    error "$::env(ECO_EDITS) line $line_number: $message"
  }
}
close $channel

# Nets left without pins
set deleted_nets {}
foreach name [dict keys $touched_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    lappend deleted_nets $name
    odb::dbNet_destroy $net
  }
}

# PLACEMENT OF NEW CELLS
# A new cell is set down at the mean of the centres of its nets, each centre
# taken over the pins of start cells, ports and new cells already set down.
# Each net counts once, so that a wide net such as a scan enable does not
# draw the cell to its own middle.
proc net_centre {net placed {skip ""}} {
  global start_cells
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [$net getITerms] {
    set owner [[$iterm getInst] getName]
    if {$owner eq $skip} continue
    if {[dict exists $start_cells $owner] || [dict exists $placed $owner]} {
      lassign [$iterm getAvgXY] found x y
      if {$found} {
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
      }
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
    incr count
  }
  if {$count == 0} {
    return {}
  }
  list [expr {$sum_x / $count}] [expr {$sum_y / $count}]
}

proc set_centre {inst centres} {
  global core
  if {[llength $centres] == 0} return
  set x [expr {[tcl::mathop::+ {*}[lmap centre $centres {lindex $centre 0}]] / [llength $centres]}]
  set y [expr {[tcl::mathop::+ {*}[lmap centre $centres {lindex $centre 1}]] / [llength $centres]}]
  set master [$inst getMaster]
  set x [expr {min(max(round($x - [$master getWidth] / 2.0), [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max(round($y - [$master getHeight] / 2.0), [$core yMin]), [$core yMax] - [$master getHeight])}]
  $inst setOrient R0
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

set core [$block getCoreArea]
set relaxation_passes 100
set eco_setup_margin 20
set isolation_um 15.0
set isolation_buffer BUFx4_ASAP7_75t_R
set placed [dict create]
set waiting [new_cells]
while {[llength $waiting] > 0} {
  set unplaced {}
  foreach inst $waiting {
    set centres {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      set centre [net_centre $net $placed]
      if {[llength $centre] > 0} {
        lappend centres $centre
      }
    }
    if {[llength $centres] == 0} {
      lappend unplaced $inst
      continue
    }
    set_centre $inst $centres
    dict set placed [$inst getName] 1
  }
  if {[llength $unplaced] == [llength $waiting]} {
    error "new cells with no placed neighbour: [lmap inst $unplaced {$inst getName}]"
  }
  set waiting $unplaced
}

# The first pass sets a cell down before the new cells after it. Passes over
# all of them, each at the mean of its nets with the others where they now
# stand, pull chains of new cells together, so that a path of new logic does
# not run back and forth between the units it joins.
for {set pass 1} {$pass <= $relaxation_passes} {incr pass} {
  set moved 0.0
  foreach inst [new_cells] {
    set centres {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      set centre [net_centre $net $placed [$inst getName]]
      if {[llength $centre] > 0} {
        lappend centres $centre
      }
    }
    lassign [$inst getLocation] old_x old_y
    set_centre $inst $centres
    lassign [$inst getLocation] new_x new_y
    set moved [expr {$moved + abs($new_x - $old_x) + abs($new_y - $old_y)}]
  }
  set mean_move [expr {$moved / max(1, [llength [new_cells]]) / [$block getDbUnitsPerMicron]}]
  if {$mean_move < 0.05} break
}
puts [format "eco: placement relaxed in %d passes, last mean move %.2f um" $pass $mean_move]
global_connect
legalize_new_cells

# CLOCK CONNECTIONS
# The leaves below a gate are the nets of its buffer tree that drive no
# further buffer. Each clock pin joins the nearest leaf that still has room,
# so that no leaf carries more clock pins than the most loaded leaf of its
# gate as the tree builder left it. Nearest alone put 22 new flops on one
# leaf of the error report's gate and took its slew over the limit.
proc output_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

proc clock_leaves {gate} {
  set leaves {}
  set nets [output_nets $gate]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    set below {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
        lappend below {*}[output_nets $inst]
      }
    }
    if {[llength $below] == 0} {
      lappend leaves $net
    } else {
      lappend nets {*}$below
    }
  }
  return $leaves
}

proc driver_pin {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

set clock_lines {}
set clock_loads [dict create]
set clock_room [dict create]
foreach edit $clock_edits {
  set gate_name [lindex $edit 2]
  if {[dict exists $clock_room $gate_name]} continue
  set most 0
  foreach leaf [clock_leaves [find_object Inst $gate_name]] {
    set loads [expr {[llength [$leaf getITerms]] - 1}]
    dict set clock_loads [$leaf getName] $loads
    set most [expr {max($most, $loads)}]
  }
  dict set clock_room $gate_name $most
}
foreach edit $clock_edits {
  lassign $edit inst_name pin gate_name
  set iterm [find_pin $inst_name $pin]
  lassign [$iterm getAvgXY] found x y
  set best ""
  foreach full {0 1} {
    foreach leaf [clock_leaves [find_object Inst $gate_name]] {
      if {!$full && [dict get $clock_loads [$leaf getName]] >= [dict get $clock_room $gate_name]} continue
      lassign [[driver_pin $leaf] getAvgXY] found leaf_x leaf_y
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }
    if {$best ne ""} break
  }
  if {$best eq ""} {
    error "clock gate $gate_name has no leaf net"
  }
  disconnect_pin $iterm
  $iterm connect $best
  dict incr clock_loads [$best getName]
  lappend clock_lines [format "%s/%s on %s, %.1f um from its driver" $inst_name $pin [$best getName] \
    [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
}

# SCAN ENABLE LEAVES
# The patch gives each new flop the enable of a flop of its own unit, but the
# flop may stand far from that leaf. Each new scan pin moves to the nearest
# leaf of the enable tree that has the same polarity and room for one more
# load, so that the leaf's slew stays as it was.
proc scan_enable_leaves {} {
  set block [ord::get_db_block]
  set leaves {}
  set nets [list [list [[$block findBTerm scan_en] getNet] 0]]
  while {[llength $nets] > 0} {
    set next {}
    foreach entry $nets {
      lassign $entry net inverted
      set scan_pins 0
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set master [[$iterm getInst] getMaster]
        if {[regexp {^(BUF|HB)} [$master getName]]} {
          lappend next [list [[[$iterm getInst] findITerm Y] getNet] $inverted]
        } elseif {[regexp {^(INV|CKINV)} [$master getName]]} {
          lappend next [list [[[$iterm getInst] findITerm Y] getNet] [expr {!$inverted}]]
        } elseif {[[$iterm getMTerm] getName] eq "SE"} {
          incr scan_pins
        }
      }
      if {$scan_pins > 0} {
        lappend leaves [list $net $inverted]
      }
    }
    set nets $next
  }
  return $leaves
}

set leaf_polarity [dict create]
set leaf_loads [dict create]
foreach entry [scan_enable_leaves] {
  lassign $entry net inverted
  dict set leaf_polarity [$net getName] $inverted
  dict set leaf_loads [$net getName] [llength [$net getITerms]]
}
set enable_lines {}
foreach inst [new_cells] {
  set iterm [$inst findITerm SE]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
  set current [[$iterm getNet] getName]
  if {![dict exists $leaf_polarity $current]} {
    error "the scan enable of [$inst getName] is on $current, which is no leaf of the enable tree"
  }
  lassign [$iterm getAvgXY] found x y
  set best ""
  dict for {name inverted} $leaf_polarity {
    if {$inverted != [dict get $leaf_polarity $current]} continue
    if {$name ne $current && [dict get $leaf_loads $name] >= $scan_enable_fanout} continue
    set net [$block findNet $name]
    lassign [[driver_pin $net] getAvgXY] found leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $name
      set best_distance $distance
    }
  }
  if {$best ne $current} {
    $iterm disconnect
    $iterm connect [$block findNet $best]
    dict incr leaf_loads $best
    dict incr leaf_loads $current -1
  }
  lappend enable_lines [format "%s/SE on %s, %.1f um from its driver" [$inst getName] $best \
    [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
}

# LOAD ISOLATION
# A net of the start layout that now also feeds new cells far from its driver
# would carry their wire on its own late paths. A buffer beside the driver
# takes the new loads, so that the start path sees one pin more and no more.
set isolation_distance [expr {$isolation_um * [$block getDbUnitsPerMicron]}]
set buffer_master [$db findMaster $isolation_buffer]
set isolation_lines {}
set isolation_index 0
foreach net [changed_nets] {
  if {[$net getSigType] ne "SIGNAL"} continue
  set driver ""
  set new_loads {}
  foreach iterm [$net getITerms] {
    set owner [$iterm getInst]
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {![dict exists $start_cells [$owner getName]]} {
      lappend new_loads $iterm
    }
  }
  if {$driver eq "" || [llength $new_loads] == 0 || ![dict exists $start_cells [[$driver getInst] getName]]} continue
  lassign [$driver getAvgXY] found driver_x driver_y
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $new_loads {
    lassign [$iterm getAvgXY] found x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set load_x [expr {$sum_x / [llength $new_loads]}]
  set load_y [expr {$sum_y / [llength $new_loads]}]
  if {abs($load_x - $driver_x) + abs($load_y - $driver_y) < $isolation_distance} continue
  incr isolation_index
  set buffer [odb::dbInst_create $block $buffer_master eco_isolation_$isolation_index]
  set output [odb::dbNet_create $block eco_isolation_net_$isolation_index]
  foreach iterm $new_loads {
    $iterm disconnect
    $iterm connect $output
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  $buffer setLocation [expr {round($driver_x)}] [expr {round($driver_y)}]
  $buffer setPlacementStatus PLACED
  lappend isolation_lines [format "%s: %d new loads %.1f um away behind %s" [$net getName] [llength $new_loads] \
    [expr {(abs($load_x - $driver_x) + abs($load_y - $driver_y)) / [$block getDbUnitsPerMicron]}] [$buffer getName]]
}
global_connect
legalize_new_cells
puts "eco: [llength $isolation_lines] start nets isolated from their new loads"

# TIMING REPAIR
# The change needs repair where a scene misses setup or hold, or where more
# limits break than at the start. Every start instance, and every net whose
# pins are as they were, is dont_touch meanwhile, so that repair only sizes
# new cells and buffers the changed nets.
report_stage_timing eco_edits
set needs_repair 0
foreach scene $scenes {
  if {[worst_slack -max -scene $scene] < 0 || [worst_slack -min -scene $scene] < 0} {
    set needs_repair 1
  }
}
foreach start_count $start_limits count [list [sta::max_slew_violation_count] \
    [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]] {
  if {$count > $start_count} {
    set needs_repair 1
  }
}

set repair_lines {}
if {$needs_repair} {
  set before [dict create]
  foreach inst [new_cells] {
    dict set before [$inst getName] [[$inst getMaster] getName]
  }
  set held {}
  set held_cells {}
  foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]] && ![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend held $inst
      lappend held_cells $inst
    }
  }
  set changed [lmap net [changed_nets] {$net getName}]
  foreach net [signal_nets] {
    if {[$net getName] ni $changed && ![$net isDoNotTouch]} {
      $net setDoNotTouch 1
      lappend held $net
    }
  }
  lock_start_cells
  repair_design
  repair_timing -setup -setup_margin $eco_setup_margin

  # Paths that still miss run mostly through start cells. Those off the clock
  # tree may change threshold within their footprint, which moves nothing
  # and needs no new wires.
  set late 0
  foreach scene $scenes {
    if {[worst_slack -max -scene $scene] < 0} {
      set late 1
    }
  }
  if {$late} {
    set swappable {}
    foreach inst $held_cells {
      if {![clock_cell $inst]} {
        $inst setDoNotTouch 0
        lappend swappable $inst
      }
    }
    repair_timing -setup -setup_margin $eco_setup_margin -sequence vt_swap -match_cell_footprint \
      -skip_cell_moves -skip_last_gasp
    foreach inst $swappable {
      $inst setDoNotTouch 1
    }
  }

  unset_dont_use $hold_delay_cells
  repair_timing -hold -hold_margin $hold_margin
  set_dont_use $dont_use
  repair_design
  release_start_cells
  foreach object $held {
    $object setDoNotTouch 0
  }
  legalize_new_cells
  report_stage_timing eco_repaired

  # Cells that repair added or sized
  foreach inst [new_cells] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![dict exists $before $name]} {
      set inputs [lmap iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        [$iterm getNet] getName
      }]
      lappend repair_lines "added $name ($master) from [join $inputs {, }] to [[lindex [output_nets $inst] 0] getName]"
    } elseif {[dict get $before $name] ne $master} {
      lappend repair_lines "resized $name from [dict get $before $name] to $master"
    }
  }
  foreach name [dict keys $before] {
    if {[$block findInst $name] eq "NULL"} {
      lappend repair_lines "removed $name"
    }
  }
}

# GLOBAL ROUTING
set rerouted {}
foreach net [changed_nets] {
  lappend rerouted [$net getName]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set congestion_report $::env(REPORTS_DIR)/eco_congestion.rpt
file delete -force $congestion_report
global_route -end_incremental -congestion_report_file $congestion_report
if {[file exists $congestion_report]} {
  set channel [open $congestion_report]
  set edges [regexp -all -line {^violation type:} [read $channel]]
  close $channel
  if {$edges > 0} {
    write_db $::env(RESULTS_DIR)/eco_global_failed.odb
    error "global routing left $edges gcell edges over capacity, so detailed routing was not started; see $congestion_report"
  }
}

# MACRO PIN COLUMNS
# The same M5 blockage over each macro's pin column as in the first routing,
# so that new wires come in to the pins on M4.
set tech [$db getTech]
set pin_layer [$tech findLayer M5]
set half_width [expr {[$pin_layer getWidth] / 2}]
set pin_blockages {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set column {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set pin [$iterm getBBox]
    if {$column eq ""} {
      set column [list [$pin xMin] [$pin yMin] [$pin xMax] [$pin yMax]]
    } else {
      lassign $column x1 y1 x2 y2
      set column [list [expr {min($x1, [$pin xMin])}] [expr {min($y1, [$pin yMin])}] \
        [expr {max($x2, [$pin xMax])}] [expr {max($y2, [$pin yMax])}]]
    }
  }
  lassign $column x1 y1 x2 y2
  lappend pin_blockages [odb::dbObstruction_create $block $pin_layer \
    [expr {$x1 - $half_width}] $y1 [expr {$x2 + $half_width}] $y2]
}

# DETAILED ROUTING
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt \
  -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer [lindex [split $signal_layers -] 1] \
  -verbose 1
foreach blockage $pin_blockages {
  odb::dbObstruction_destroy $blockage
}

# FILL
filler_placement $filler_cells
global_connect

# FINAL CHECKS
set failures [check_scan_enable_tree]
if {[catch {check_placement -verbose -report_file_name $::env(REPORTS_DIR)/6_final_placement.rpt} message]} {
  lappend failures "illegal placement: $message"
}
set antennas [check_antennas -report_file $::env(REPORTS_DIR)/6_final_antennas.rpt]
if {$antennas > 0} {
  lappend failures "$antennas antenna violations"
}
set drc_report $::env(REPORTS_DIR)/6_final_drc.rpt
drt::check_drc -output_file $drc_report
set channel [open $drc_report]
set markers [regexp -all -line {^violation type:} [read $channel]]
close $channel
if {$markers > 0} {
  lappend failures "$markers router DRC markers, see $drc_report"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend failures "$net grid: $message"
  }
}
puts "final checks: $antennas antenna violations, $markers DRC markers"

# START CELLS
set removed {}
set moved {}
set resized {}
set swapped {}
dict for {name start} $start_cells {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    lappend removed "$name ([lindex $start 3])"
    continue
  }
  lassign $start -> location orient master
  if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
    lappend moved "$name from $location $orient to [$inst getLocation] [$inst getOrient]"
  }
  set now [[$inst getMaster] getName]
  if {$now ne $master} {
    if {[regsub {_ASAP7_75t_[A-Z]+$} $now ""] eq [regsub {_ASAP7_75t_[A-Z]+$} $master ""]} {
      lappend swapped "$name from $master to $now"
    } else {
      lappend resized "$name from $master to $now"
    }
  }
}
if {[llength $moved] > 0} {
  lappend failures "[llength $moved] start cells moved, first [lindex $moved 0]"
}
if {[llength $resized] > 0} {
  lappend failures "[llength $resized] start cells resized, first [lindex $resized 0]"
}
foreach failure $failures {
  puts "FAIL: $failure"
}

# NEW CELLS AND WIRES
set added {}
foreach inst [new_cells] {
  set master [[$inst getMaster] getName]
  if {$master ni $filler_cells} {
    lappend added "[$inst getName] ($master) at [$inst getLocation]"
  }
}
set wires_changed 0
foreach net [signal_nets] {
  set name [$net getName]
  if {![dict exists $start_wires $name] || [dict get $start_wires $name] ne [wire_size $net]} {
    incr wires_changed
  }
}

# OUTPUTS
# Written ahead of extraction, which drops the router's patches.
set stage [expr {[llength $failures] > 0 ? "6_final_failed" : "6_final"}]
write_db $::env(RESULTS_DIR)/$stage.odb
write_def $::env(RESULTS_DIR)/$stage.def
write_verilog -remove_cells [concat $tap_cell $filler_cells] $::env(RESULTS_DIR)/$stage.v

# TIMING ON EXTRACTED WIRES
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/$stage.spef
foreach scene $scenes {
  read_spef -corner $scene $::env(RESULTS_DIR)/$stage.spef
}
report_stage_timing 6_final
report_clock_skew > $::env(REPORTS_DIR)/6_final_skew.rpt
if {[catch {report_port_clocks {clk ring_clk} {func_slow func_fast} $::env(REPORTS_DIR)/6_final_port_clocks.rpt} message]} {
  puts "FAIL: $message"
  lappend failures $message
}

# CHANGES
set summary [list \
  "cells added: [llength $added]" \
  "cells removed: [llength $removed]" \
  "start cells moved: [llength $moved], resized: [llength $resized], threshold swapped in place: [llength $swapped]" \
  "nets deleted: [llength $deleted_nets]" \
  "nets rerouted: [llength $rerouted] routed anew, wires of [expr {$wires_changed - [llength $rerouted]}] more changed by the router" \
  "timing repair: [expr {$needs_repair ? "[llength $repair_lines] changes" : "not needed"}]" \
  [format "run time: %.1f min" [expr {([clock seconds] - $started) / 60.0}]]]
set report [open $::env(REPORTS_DIR)/eco_changes.rpt w]
puts $report [join $summary \n]
puts $report [format "\n%-10s %21s %21s" scene "setup WNS start/end" "hold WNS start/end"]
foreach scene $scenes {
  lassign [dict get $start_slack $scene] setup hold
  puts $report [format "%-10s %10.1f %10.1f %10.1f %10.1f" $scene $setup [worst_slack -max -scene $scene] \
    $hold [worst_slack -min -scene $scene]]
}
foreach {title lines} [list "cells added" $added "cells removed" $removed "clock pins" $clock_lines \
    "timing repair" $repair_lines "nets deleted" $deleted_nets "nets routed anew" $rerouted \
    "scan enable pins" $enable_lines "start nets isolated" $isolation_lines "start cells moved" $moved "start cells resized" $resized "start cells swapped in threshold" $swapped] {
  if {[llength $lines] > 0} {
    puts $report "\n$title:"
    foreach line $lines {
      puts $report "  $line"
    }
  }
}
close $report
foreach line $summary {
  puts "eco: $line"
}

if {[llength $failures] > 0} {
  if {$stage eq "6_final"} {
    foreach suffix {odb def v spef} {
      file rename -force $::env(RESULTS_DIR)/6_final.$suffix $::env(RESULTS_DIR)/6_final_failed.$suffix
    }
  }
  error "final checks failed: [llength $failures]"
}
