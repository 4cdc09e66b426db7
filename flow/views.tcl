# One corner per session: with several corners loaded, the fast view would
# carry the slow clock-to-output times and hide hold misses at the top.
foreach lib $::env(VIEW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(VIEW_DATABASE)

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $::env(VIEW_SPEF)

set corner $::env(VIEW_CORNER)
write_timing_model -library_name fld_top_$corner $::env(VIEW_DIR)/fld_top_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/fld_top.lef
}
