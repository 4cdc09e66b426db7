source [file join [file dirname [file dirname [file normalize [info script]]]] flow open_stage.tcl]
source $flow_dir/clock_report.tcl
set ::clock_tree_built 1
open_stage $::env(ECO_ROUTED_DB)
foreach scene $scenes {
  read_spef -corner $scene $::env(ECO_ROUTED_SPEF)
}
set block [ord::get_db_block]
set db [ord::get_db]
report_stage_timing eco_routed

# THRESHOLD SWAPS
# The routed ECO is timed on its own extraction. A cell on a path that still
# misses setup takes the SLVT cell of its own footprint, which changes no
# shape above the implant layers, so no wire is touched. Clock tree cells and
# macros stay as they are. Hold is read again after each round, and a swap
# that breaks it is taken back.
set swap_rounds 8
set swap_paths 200
set setup_scenes {func_slow shift_slow}

proc swappable {inst} {
  set master [[$inst getMaster] getName]
  if {![regexp {^(.*)_ASAP7_75t_(L|R)$} $master -> base vt]} {
    return ""
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return ""
    }
  }
  [ord::get_db] findMaster ${base}_ASAP7_75t_SL
}

# Worst slack over some scenes, in the constraints' time unit.
proc worst {check scene_list} {
  set slack 1e30
  foreach scene $scene_list {
    set slack [expr {min($slack, [worst_slack $check -scene $scene])}]
  }
  return $slack
}

proc worst_setup {} {
  global setup_scenes
  worst -max $setup_scenes
}

proc worst_hold {} {
  global scenes
  worst -min $scenes
}

set swapped {}
set start_hold [worst_hold]
for {set round 1} {$round <= $swap_rounds && [worst_setup] < 0} {incr round} {
  set chosen {}
  foreach scene $setup_scenes {
    foreach path_end [find_timing_paths -scene $scene -path_delay max -slack_max 0 \
        -group_path_count $swap_paths -endpoint_path_count 1] {
      foreach pin [[$path_end path] pins] {
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {$inst eq "NULL" || [dict exists $chosen [$inst getName]]} continue
        set target [swappable $inst]
        if {$target ne "" && $target ne "NULL"} {
          dict set chosen [$inst getName] [list $inst [$inst getMaster] $target]
        }
      }
    }
  }
  if {[dict size $chosen] == 0} break
  set hold_before [worst_hold]
  dict for {name entry} $chosen {
    lassign $entry inst master target
    $inst swapMaster $target
  }
  if {[worst_hold] < min(0.0, $hold_before)} {
    dict for {name entry} $chosen {
      lassign $entry inst master target
      $inst swapMaster $master
    }
    puts "eco timing: round $round taken back, it broke hold"
    break
  }
  dict for {name entry} $chosen {
    lassign $entry inst master target
    lappend swapped "$name from [$master getName] to [$target getName]"
  }
  puts [format "eco timing: round %d swapped %d cells, setup WNS %.1f, hold WNS %.1f" $round \
    [dict size $chosen] [worst_setup] [worst_hold]]
}

# OUTPUTS
# A swap keeps every shape of the routed layout, so the database is written
# again and extracted afresh.
write_db $::env(RESULTS_DIR)/6_final.odb
write_def $::env(RESULTS_DIR)/6_final.def
write_verilog -remove_cells [concat $tap_cell $filler_cells] $::env(RESULTS_DIR)/6_final.v
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_final.spef
foreach scene $scenes {
  read_spef -corner $scene $::env(RESULTS_DIR)/6_final.spef
}
report_stage_timing 6_final
report_clock_skew > $::env(REPORTS_DIR)/6_final_skew.rpt
report_port_clocks {clk ring_clk} {func_slow func_fast} $::env(REPORTS_DIR)/6_final_port_clocks.rpt

set report [open $::env(REPORTS_DIR)/eco_swaps.rpt w]
puts $report "cells swapped to SLVT in place: [llength $swapped]"
foreach line $swapped {
  puts $report "  $line"
}
close $report
puts "eco timing: [llength $swapped] cells swapped to SLVT in place"
