# Worst setup slack by endpoint class of a placed design at the slow corner
# in the functional mode, with scan held as in operation, ideal clocks and
# wires estimated from placement. A class is a register with its bits and
# entries joined (gen_bank[*].u_bank.res_entry[*]), a clock gate's enable,
# a macro or an output port. runs/excerpt.py gives the same classes from
# sign-off's timing of a routed layout.
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_def $::env(DEF_FILE)
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# CLASSES
set worst [dict create]
set count [dict create]
foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
    -unique_paths_to_endpoint -slack_max 150] {
  set end [get_full_name [get_property $path endpoint]]
  set start [get_full_name [get_property $path startpoint]]
  set slack [get_property $path slack]
  regsub {/[^/]+$} $end {} register
  regsub {\$.*$} $register {} register
  regsub -all {\[[0-9]+\]} $register {[*]} class
  if {![dict exists $worst $class] || $slack < [lindex [dict get $worst $class] 0]} {
    dict set worst $class [list $slack $start $end]
  }
  dict incr count $class
}

# REPORT
set report [open $::env(REPORT_FILE) w]
puts $report [format "%-9s %-6s %-48s %s" slack ends class "worst path"]
foreach entry [lsort -real -index 1 [lmap class [dict keys $worst] {list $class [lindex [dict get $worst $class] 0]}]] {
  set class [lindex $entry 0]
  lassign [dict get $worst $class] slack start end
  puts $report [format "%-9.1f %-6d %-48s %s -> %s" $slack [dict get $count $class] $class $start $end]
}
close $report
