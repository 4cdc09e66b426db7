source [file join [file dirname [file normalize [info script]]] open_stage.tcl]
source $flow_dir/clock_report.tcl
set ::clock_tree_built 1
open_stage $::env(RESULTS_DIR)/5_route.odb

# FILL
# Plain fillers only: decap cells carry M1 shapes that can break spacing to
# wires that are already routed.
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

# OUTPUTS
# Written ahead of extraction, which drops the router's patches.
set stage [expr {[llength $failures] > 0 ? "6_final_failed" : "6_final"}]
write_db $::env(RESULTS_DIR)/$stage.odb
write_def $::env(RESULTS_DIR)/$stage.def
write_verilog -remove_cells [concat $tap_cell $filler_cells] $::env(RESULTS_DIR)/$stage.v

# TIMING ON EXTRACTED WIRES
# The kit has one set of extraction rules, so every scene reads the same file.
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/$stage.spef
foreach scene $scenes {
  read_spef -corner $scene $::env(RESULTS_DIR)/$stage.spef
}
report_stage_timing 6_final
report_clock_skew > $::env(REPORTS_DIR)/6_final_skew.rpt
if {[catch {report_port_clocks {clk ring_clk} {func_slow func_fast} $::env(REPORTS_DIR)/6_final_port_clocks.rpt} message]} {
  lappend failures $message
}

# POWER GRID ESTIMATE
# The platform gives M8 and M9 no resistance, and the drop analysis stops
# without it. The values are the extraction rules'. The activity is the
# default one, so the drop is an estimate.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
report_power -corner func_slow > $::env(REPORTS_DIR)/6_final_power.rpt
log_begin $::env(REPORTS_DIR)/6_final_ir.rpt
foreach net {VDD VSS} {
  analyze_power_grid -net $net -corner func_slow
}
log_end

if {[llength $failures] > 0} {
  if {$stage eq "6_final"} {
    foreach suffix {odb def v spef} {
      file rename -force $::env(RESULTS_DIR)/6_final.$suffix $::env(RESULTS_DIR)/6_final_failed.$suffix
    }
  }
  foreach failure $failures {
    puts "FAIL: $failure"
  }
  error "final checks failed: [llength $failures]"
}
