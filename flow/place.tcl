set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/floorplan_settings.tcl
set place_density 0.60
set place_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*}
# A level's own settings follow and change what they name.
if {[info exists ::env(FLD_SETTINGS)]} {
  if {[file exists $::env(FLD_SETTINGS)/floorplan_settings.tcl]} {
    source $::env(FLD_SETTINGS)/floorplan_settings.tcl
  }
  if {[file exists $::env(FLD_SETTINGS)/place_settings.tcl]} {
    source $::env(FLD_SETTINGS)/place_settings.tcl
  }
}
set_thread_count $::env(NUM_CORES)

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/2_floorplan.odb
set block [ord::get_db_block]

# CONSTRAINTS
# Every object query in the SDC must match, so a renamed port, pin or cell
# stops the stage instead of leaving a constraint that does nothing.
set unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $command strict_$command
  proc $command {args} [string map [list COMMAND $command] {
    set flags {}
    set patterns {}
    for {set index 0} {$index < [llength $args]} {incr index} {
      set word [lindex $args $index]
      if {$word in {-of_objects -quiet}} {
        return [strict_COMMAND {*}$args]
      } elseif {$word in {-filter -hsc}} {
        lappend flags $word [lindex $args [incr index]]
      } elseif {[string match -* $word]} {
        lappend flags $word
      } else {
        lappend patterns {*}$word
      }
    }
    foreach pattern $patterns {
      if {[llength [strict_COMMAND -quiet {*}$flags $pattern]] == 0} {
        lappend ::unmatched "COMMAND $pattern"
      }
    }
    return [strict_COMMAND {*}$args]
  }]
}
read_sdc $::env(SDC_FILE)
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $command {}
  rename strict_$command $command
}
if {[llength $unmatched] > 0} {
  error "the constraints name what the design does not have: [join [lsort -unique $unmatched] {, }]"
}

source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $place_dont_use

# CHANNEL DENSITY CAPS
# A level may cap the density of global placement in the east channel,
# between the two east columns, to leave room for the hold cells that repair
# puts at the queue macros' pins, and in the central channel, between the
# north and south bank rows, where the skid buffers, the crossbar and the
# merge sit. The caps are lifted before legalization.
set dbu [$block getDbUnitsPerMicron]
set column_east {}
set data_west {}
set north {}
set south {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set name [string map {\\ "" / .} [$inst getName]]
  if {[regexp {^u_(home|snp)_queue\.} $name]} {
    lappend column_east [$box xMax]
  } elseif {[regexp {^u_dat_queue\.} $name]} {
    lappend data_west [$box xMin]
  } elseif {[regexp {^gen_bank\[(\d+)\]\.} $name -> bank]} {
    if {$bank < 4} {
      lappend north $box
    } else {
      lappend south $box
    }
  }
}

set caps {}
if {$east_channel_density > 0} {
  set core [$block getCoreArea]
  lappend caps [create_blockage -max_density $east_channel_density -region [list \
    [expr {double([tcl::mathfunc::max {*}$column_east]) / $dbu + $halo}] [expr {double([$core yMin]) / $dbu}] \
    [expr {double([tcl::mathfunc::min {*}$data_west]) / $dbu - $halo}] [expr {double([$core yMax]) / $dbu}]]]
}
if {$central_channel_density > 0} {
  set banks [concat $north $south]
  lappend caps [create_blockage -max_density $central_channel_density -region [list \
    [expr {double([tcl::mathfunc::min {*}[lmap box $banks { $box xMin }]]) / $dbu}] \
    [expr {double([tcl::mathfunc::max {*}[lmap box $south { $box yMax }]]) / $dbu + $halo}] \
    [expr {double([tcl::mathfunc::max {*}[lmap box $banks { $box xMax }]]) / $dbu}] \
    [expr {double([tcl::mathfunc::min {*}[lmap box $north { $box yMin }]]) / $dbu - $halo}]]]
}

# FIRST GLOBAL PLACEMENT
set density $place_density
global_placement -timing_driven -density $density

source $flow_dir/scan_stitch.tcl

# FINAL GLOBAL PLACEMENT
global_placement -incremental -timing_driven -density $density
foreach cap $caps {
  odb::dbBlockage_destroy $cap
}

# REPAIR AND LEGALIZATION
estimate_parasitics -placement
buffer_ports -inputs -outputs
set tie_ports {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^TIE(HI|LO)} $master -> level]} {
    dict set tie_ports "$master/[string index $level 0]" 1
  }
}
foreach tie_port [dict keys $tie_ports] {
  repair_tie_fanout -separation 2.0 $tie_port
}
repair_design
detailed_placement
improve_placement
global_connect

# STAGE CHECKS
set failures {}
if {[catch {check_placement -verbose} message]} {
  lappend failures "illegal placement: $message"
}

# macros inside the core, on the grid and apart
set core [$block getCoreArea]
set site_w [[lindex [$block getRows] 0] getSpacing]
set row_h [[[lindex [$block getRows] 0] getSite] getHeight]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  if {([$box xMin] - [$core xMin]) % $site_w != 0 || ([$box yMin] - [$core yMin]) % $row_h != 0} {
    lappend failures "macro $name is off the site and row grid"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name is not fixed ([$inst getPlacementStatus])"
  }
  foreach other $macros {
    set them [$other getBBox]
    if {[$box xMin] < [$them xMax] && [$them xMin] < [$box xMax] && [$box yMin] < [$them yMax] && [$them yMin] < [$box yMax]} {
      lappend failures "macros $name and [$other getName] overlap"
    }
  }
  lappend macros $inst
}

# every supply pin on its net
set supply_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $expected} {
      lappend failures "[$inst getName]/[[$iterm getMTerm] getName] is not on $expected"
    }
    incr supply_pins
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend failures "$net grid: $message"
  }
}

# every endpoint constrained
check_setup -verbose -unconstrained_endpoints -no_clock > $::env(REPORTS_DIR)/3_place_check_setup.rpt
set channel [open $::env(REPORTS_DIR)/3_place_check_setup.rpt]
set setup_report [string trim [read $channel]]
close $channel
if {$setup_report ne ""} {
  lappend failures "unconstrained endpoints or unclocked registers, see 3_place_check_setup.rpt"
}

# OUTPUTS
# A stage that fails its checks leaves its results under other names, so
# that make does not take them for a finished stage.
set stage [expr {[llength $failures] > 0 ? "3_place_failed" : "3_place"}]
write_db $::env(RESULTS_DIR)/$stage.odb
write_def $::env(RESULTS_DIR)/$stage.def
write_verilog -remove_cells $tap_cell $::env(RESULTS_DIR)/$stage.v

# TIMING AT THE SLOW CORNER
estimate_parasitics -placement
set timing $::env(REPORTS_DIR)/3_place_timing.rpt
report_worst_slack -max > $timing
report_tns >> $timing
report_worst_slack -min >> $timing
report_checks -path_delay max -group_path_count 10 -format end >> $timing
report_checks -path_delay max -group_path_count 10 -fields {capacitance slew fanout} >> $timing
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing
report_design_area >> $timing

# CONGESTION
log_begin $::env(REPORTS_DIR)/3_place_congestion.rpt
global_route -verbose -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/3_place_congestion_hotspots.rpt
log_end

if {[llength $failures] > 0} {
  foreach failure $failures {
    puts "FAIL: $failure"
  }
  error "placement checks failed: [llength $failures]"
}
puts "placement checks passed: $supply_pins supply pins joined, [llength $macros] macros legal"
