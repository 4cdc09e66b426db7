# One corner per session: with several corners loaded, the fast view would
# carry the slow clock-to-output times and hide hold misses at the top.
foreach lib $::env(VIEW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(VIEW_DATABASE)
read_spef $::env(VIEW_SPEF)

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# The view writer keeps no false path, so it would give the gated port
# outputs the reset synchronizers' release as their clock-to-output arcs. The
# views hold those gates open, as they are in operation, and so do the
# timing sessions that they are compared with.
set_case_analysis 1 [get_pins {u_core_reset_sync.u_port_bypass/Y u_ring_reset_sync.u_port_bypass/Y}]

# TIMING VIEW
# The readers expect each library to be named after its file.
set liberty $::env(VIEW_LIBERTY)
write_timing_model -library_name [file rootname [file tail $liberty]] $liberty.part
file rename -force $liberty.part $liberty

# ABSTRACT
# The writer blocks every layer in use over the whole die, implants and M9
# included. M1 to M7 (signals) and M8 (the block's own mesh) stay blocked. M9
# holds only the supply pins, and an obstruction there would keep the top's
# grid from joining them.
if {[info exists ::env(VIEW_LEF)]} {
  set lef $::env(VIEW_LEF)
  write_abstract_lef -bloat_occupied_layers $lef.full
  set blocked {M1 M2 M3 M4 M5 M6 M7 M8}
  set input [open $lef.full]
  set output [open $lef.part w]
  set in_obstruction 0
  set keep 1
  while {[gets $input line] >= 0} {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set in_obstruction 1
    } elseif {$in_obstruction && [regexp {^\s*END\s*$} $line]} {
      set in_obstruction 0
      set keep 1
    } elseif {$in_obstruction && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
      set keep [expr {$layer in $blocked}]
    }
    if {$keep} {
      puts $output $line
    }
  }
  close $input
  close $output
  file delete $lef.full
  file rename -force $lef.part $lef
}
