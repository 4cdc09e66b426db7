source [file join [file dirname [file normalize [info script]]] open_stage.tcl]
set ::clock_tree_built 1
open_stage $::env(RESULTS_DIR)/4_cts.odb

# GLOBAL ROUTING
dict for {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# The router accepts edges over their adjusted capacity while they have
# free tracks, so the congestion report is read, and any edge in it stops
# the stage before detailed routing.
set congestion_report $::env(REPORTS_DIR)/5_route_congestion.rpt
proc stop_on_overflow {report step} {
  if {![file exists $report]} {
    return
  }
  set channel [open $report]
  set edges [regexp -all -line {^violation type:} [read $channel]]
  close $channel
  if {$edges > 0} {
    write_db $::env(RESULTS_DIR)/5_route_global_failed.odb
    error "$step left $edges gcell edges over capacity, so detailed routing was not started; see $report"
  }
}
file delete -force $congestion_report
global_route -congestion_report_file $congestion_report -verbose
stop_on_overflow $congestion_report "global routing"
estimate_parasitics -global_routing
report_stage_timing 5_route_global

# REPAIR ON GLOBAL ROUTES
# Hold is repaired here to route_hold_margin, which a level can set above the
# tree stage's margin where detailed routing takes more than the estimates.
global_route -start_incremental
set hold_margin $route_hold_margin
repair_stage
detailed_placement
file delete -force $congestion_report
global_route -end_incremental -congestion_report_file $congestion_report
stop_on_overflow $congestion_report "global routing after repair"
estimate_parasitics -global_routing
report_stage_timing 5_route_repaired
write_db $::env(RESULTS_DIR)/5_route_global.odb

# GATE TO DETAILED ROUTING
# A layout that misses setup by more than the floor here will not close in
# detailed routing, so it stops with its global routes for diagnosis.
set worst [worst_slack -max]
if {$worst < $global_route_wns_floor} {
  error [format "setup WNS %.1f ps after repair on global routes is below %.0f ps, so detailed routing was not started; see 5_route_repaired_timing.rpt" \
    $worst $global_route_wns_floor]
}

# ANTENNAS
set antennas [check_antennas -report_file $::env(REPORTS_DIR)/5_route_antennas_global.rpt]
if {$antennas > 0} {
  repair_antennas -ratio_margin 30
  detailed_placement
  check_placement
}

# MACRO PIN COLUMNS
# Where an M5 track runs straight over a macro's pin column, the router takes
# each pin up through V4 onto that one track, and neighbouring pins short. An
# M5 blockage over every pin column, during detailed routing only, makes the
# wires come in on M4.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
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
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt \
  -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer [lindex [split $signal_layers -] 1] \
  -verbose 1
foreach blockage $pin_blockages {
  odb::dbObstruction_destroy $blockage
}
write_db $::env(RESULTS_DIR)/5_route.odb
