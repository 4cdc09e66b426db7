foreach lib $::env(POWER_LIBS) {
  read_liberty $lib
}
foreach lef $::env(POWER_LEFS) {
  read_lef $lef
}

# DESIGN AND PARASITICS
# A routed netlist brings its extracted parasitics. A placed design is read
# from its DEF, and the wires are estimated from the placement.
if {[info exists ::env(POWER_SPEF)]} {
  read_verilog $::env(POWER_NETLIST)
  link_design $::env(POWER_TOP)
  read_sdc $::env(POWER_SDC)
  read_spef $::env(POWER_SPEF)
} else {
  read_def $::env(POWER_DEF)
  read_sdc $::env(POWER_SDC)
  source $::env(POWER_RC)
  estimate_parasitics -placement
}

# CELLS
set cell_list [open [file join $::env(POWER_REPORTS) cells.txt] w]
foreach cell [get_cells *] {
  puts $cell_list "[get_full_name $cell] [get_property $cell ref_name]"
}
close $cell_list

# WINDOWS
foreach {window vcd} $::env(POWER_WINDOWS) {
  set report [file join $::env(POWER_REPORTS) power_$window.rpt]
  read_vcd -scope $::env(POWER_SCOPE) $vcd
  report_activity_annotation > $report
  report_power -digits 5 >> $report
  report_power -instances [get_cells *] -digits 6 > [file join $::env(POWER_REPORTS) power_${window}_instances.rpt]
  puts "power: $window window from $vcd in $report"
}
