source [file join [file dirname [file normalize [info script]]] open_stage.tcl]
source $flow_dir/clock_report.tcl
open_stage $::env(RESULTS_DIR)/3_place.odb

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set clock_net [[$block findBTerm clk] getNet]

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
  global dbu
  expr {hypot([lindex $a 0] - [lindex $b 0], [lindex $a 1] - [lindex $b 1]) / $dbu}
}

# REGION GATES
# A region gate is the kit's clock gate inside the RTL's clock gate wrapper
# (instance u_icg). The gates that synthesis inferred have names of their own
# and stay with their registers.
set region_gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && [string match *.u_icg [string map {\\ ""} [$inst getName]]]} {
    if {[[$inst findITerm CLK] getNet] ne $clock_net} {
      error "region gate [$inst getName] is not clocked from the clk port"
    }
    lappend region_gates $inst
  }
}
if {[llength $region_gates] == 0} {
  error "no region clock gate found"
}

# ROOT POINT
# The mean place of every clk sink, through the clock gates.
set sum_x 0.0
set sum_y 0.0
set sinks 0
set nets [list $clock_net]
while {[llength $nets] > 0} {
  set nets [lassign $nets net]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend nets [[$inst findITerm GCLK] getNet]
      continue
    }
    lassign [center $inst] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr sinks
  }
}
set root [list [expr {round($sum_x / $sinks)}] [expr {round($sum_y / $sinks)}]]

# ROOT BUFFER AND REGION GATES
# The root buffer and the gates are set down in a block centred on the root
# point and then legalized, which pushes the logic already there aside. The
# root buffer drives the gates alone and stays as it is, so that the tree
# builder balances the rest of clk against the trees below the gates. With
# the root net held, though, nothing balances one region's tree against
# another's, so a level whose regions differ in reach leaves that net to the
# builder, which then delays the early regions ahead of their gates.
set root_buffer [odb::dbInst_create $block [$db findMaster $clock_root_buffer] clock_root_buffer]
set root_net [odb::dbNet_create $block clock_root]
$root_net setSigType CLOCK
[$root_buffer findITerm A] connect $clock_net
[$root_buffer findITerm Y] connect $root_net
foreach inst $region_gates {
  [$inst findITerm CLK] connect $root_net
}

set row [lindex [$block getRows] 0]
set row_h [[$row getSite] getHeight]
set site_w [$row getSpacing]
set core [$block getCoreArea]
set gate_w [[[lindex $region_gates 0] getMaster] getWidth]
set pitch [expr {$gate_w + 2 * $site_w}]
set block_cells [concat [list $root_buffer] [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $region_gates]]
set block_rows [expr {([llength $block_cells] + $gate_columns - 1) / $gate_columns}]
set root_row [expr {([lindex $root 1] - [$core yMin]) / $row_h}]
set index 0
foreach inst $block_cells {
  set column [expr {$index % $gate_columns}]
  set block_row [expr {$root_row + $index / $gate_columns - $block_rows / 2}]
  set x [expr {[lindex $root 0] + round(($column - ($gate_columns - 1) / 2.0) * $pitch) - $gate_w / 2}]
  set x [expr {[$core xMin] + (($x - [$core xMin]) / $site_w) * $site_w}]
  $inst setLocation $x [expr {[$core yMin] + $block_row * $row_h}]
  $inst setPlacementStatus PLACED
  incr index
}
global_connect
detailed_placement

set far_gates {}
foreach inst $block_cells {
  set reach [distance [center $inst] [center $root_buffer]]
  if {$reach > $region_gate_reach} {
    lappend far_gates [format "%s %.1f um" [$inst getName] $reach]
  }
  $inst setPlacementStatus FIRM
}
if {[llength $far_gates] > 0} {
  error "region gates too far from the root buffer: [join $far_gates {, }]"
}
puts [format "clock root: %d region gates within %.1f um of the root buffer at (%.2f, %.2f) um" [llength $region_gates] \
  $region_gate_reach {*}[lmap value [center $root_buffer] {expr {double($value) / $dbu}}]]
set_dont_touch [get_cells clock_root_buffer]
if {$root_net_held} {
  set_dont_touch [get_nets clock_root]
}

# MACRO CLOCK PINS
# The tree builder would give the macros a tree of their own, clocked ahead
# of the registers. Their clock pins leave their nets here and are hung on
# the register tree once it stands.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "CLOCK"} continue
    dict lappend macro_clocks $inst [list $iterm [$iterm getNet]]
    $iterm disconnect
  }
}

# TREE
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers {*}$::env(CTS_ARGS)

# MACROS ON THE REGISTER TREE
# Each macro gets a strong buffer of its own beside its clock pins, fed from
# the net that feeds the leaf buffer nearest to it, so that its clock arrives
# with that of the registers beside it and not after.
proc leaf_buffers {net} {
  set leaves {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    set driver [$net getFirstOutput]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master findMTerm CLK] ne "NULL" && ![string match ICG* [$master getName]]} {
        if {[string match BUF* [[[$driver getInst] getMaster] getName]]} {
          lappend leaves [$driver getInst]
        }
      } elseif {[string match BUF* [$master getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return [lsort -unique $leaves]
}

set macro_buffer_master [$db findMaster $macro_clock_buffer]
set macro_buffers 0
dict for {macro pins} $macro_clocks {
  set source_net [lindex $pins 0 1]
  set box [[lindex $pins 0 0] getBBox]
  set pin_place [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  set feed $source_net
  set nearest_reach ""
  foreach leaf [leaf_buffers $source_net] {
    set reach [distance [center $leaf] $pin_place]
    if {$nearest_reach eq "" || $reach < $nearest_reach} {
      set feed [[$leaf findITerm A] getNet]
      set nearest_reach $reach
    }
  }
  set buffer [odb::dbInst_create $block $macro_buffer_master "macro_clock_buffer_$macro_buffers"]
  set net [odb::dbNet_create $block "macro_clock_$macro_buffers"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  foreach pin $pins {
    [lindex $pin 0] connect $net
  }
  $buffer setLocation [lindex $pin_place 0] [lindex $pin_place 1]
  $buffer setPlacementStatus PLACED
  incr macro_buffers
}
global_connect
detailed_placement

# CONSTRAINTS ON THE TREE
# Port budgets count from the mean clock arrival at the registers, which is
# only known now.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_stage_timing 4_cts_tree

# PORT REGISTER CLOCKS
# The tree builder balances gated branches coarsely, and the branches of the
# East queues, the merge and the register file reach their port registers
# ahead of the rest. A level can give each port register that lies more than
# port_clock_window ahead of the port registers' mean a clock buffer of its
# own on its leaf net, one stage a round.
if {$port_clock_window > 0} {
  set clock_pins [dict create]
  foreach pin [all_registers -edge_triggered -clock_pins] {
    dict set clock_pins [get_full_name [$pin instance]] $pin
  }
  set port_names [dict keys [port_registers func_slow]]
  for {set round 0} {$round < $port_clock_rounds} {incr round} {
    set times [dict create]
    foreach name $port_names {
      if {[dict exists $clock_pins $name]} {
        set time [clock_arrival [dict get $clock_pins $name] clk func_slow]
        if {$time ne ""} {
          dict set times $name $time
        }
      }
    }
    set mean [expr {[tcl::mathop::+ {*}[dict values $times]] / [dict size $times]}]
    set early [dict create]
    dict for {name time} $times {
      if {$time < $mean - $port_clock_window} {
        set pin [dict get $clock_pins $name]
        dict lappend early [get_full_name [get_nets -of_objects $pin]] $pin
      }
    }
    puts [format "port clocks, round %d: mean %.1f ps, %d registers on %d leaf nets more than %.0f ps ahead" \
      $round $mean [tcl::mathop::+ 0 {*}[lmap pins [dict values $early] {llength $pins}]] [dict size $early] $port_clock_window]
    if {[dict size $early] == 0} break
    set index 0
    dict for {net pins} $early {
      insert_buffer -buffer_cell [lindex $clock_buffers 0] -load_pins $pins \
        -buffer_name port_clock_${round}_$index -net_name port_clock_${round}_$index
      incr index
    }
    detailed_placement
    estimate_parasitics -placement
  }
}

# REPAIR
repair_stage
detailed_placement
estimate_parasitics -placement

# STAGE CHECKS
set failures [check_scan_enable_tree]
if {[catch {check_placement -verbose} message]} {
  lappend failures "illegal placement: $message"
}
report_cts -out_file $::env(REPORTS_DIR)/4_cts_tree.rpt
report_clock_skew > $::env(REPORTS_DIR)/4_cts_skew.rpt
report_clock_latency >> $::env(REPORTS_DIR)/4_cts_skew.rpt
if {[catch {report_port_clocks {clk ring_clk} {func_slow func_fast} $::env(REPORTS_DIR)/4_cts_port_clocks.rpt} message]} {
  lappend failures $message
}
report_stage_timing 4_cts

# OUTPUTS
set stage [expr {[llength $failures] > 0 ? "4_cts_failed" : "4_cts"}]
write_db $::env(RESULTS_DIR)/$stage.odb
if {[llength $failures] > 0} {
  foreach failure $failures {
    puts "FAIL: $failure"
  }
  error "clock tree checks failed: [llength $failures]"
}
