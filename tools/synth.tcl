lassign $argv design_file skid_depth lib_dir out_dir grade_file
set platform $env(FLOW_HOME)/platforms/asap7

# SETTINGS OF THE LEVEL
# The released levels take these. A speed grade's file, read next, changes
# what it names: its constraints, the threshold flavours read, those of them
# that only cells instantiated in the RTL may use, and what keeps the reset
# synchronizers' bypass apart.
set sdc_file constraints/fld_func.sdc
set vt_list {L R SL}
set vt_unused {}
set reset_keep nets
if {$grade_file ne ""} {
  source $grade_file
}

# SOURCES
set channel [open $design_file]
set design [read $channel]
close $channel
regexp {"top":\s*"([^"]+)"} $design -> top
regexp {"files":\s*\[([^\]]*)\]} $design -> file_list
regexp {"period_ns":\s*([0-9.]+)} $design -> period_ns
set sources [regexp -all -inline {[^"\s,]+\.s?v} $file_list]

# LIBRARIES
# The first library sets the units, so the macros come last. LVT gives every flop
# and clock gate (the other flavours' are barred below); RVT and SLVT serve sizing.
foreach vt $vt_list {
  foreach group {INVBUF_%sVT_SS_nldm_220122 SIMPLE_%sVT_SS_nldm_211120 AO_%sVT_SS_nldm_211120 OA_%sVT_SS_nldm_211120} {
    read_liberty $lib_dir/asap7sc7p5t_[format $group $vt].lib
  }
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib

# CELL CHOICE
# Every flop must have an SDFH twin for the scan swap, so DFFHQx4, the falling-edge
# flops and the latches are barred. DFFASRHQNx1 stays, because the four reset
# synchronizer flops need an asynchronous clear; they are kept out of the chains.
set barred {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL* DFFASRHQNx1_ASAP7_75t_R DFFASRHQNx1_ASAP7_75t_SL}
foreach vt [lrange $vt_list 1 end] {
  lappend barred DFFHQN*_ASAP7_75t_$vt
}
foreach vt $vt_unused {
  lappend barred *_ASAP7_75t_$vt
}
set_dont_use $barred
unset_dont_use {ICGx1_ASAP7_75t_L ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L}

# SETTINGS
set_thread_count 8
set_design_rules -same_polarity -keep_macros
set_register_policy keep
set_keep_registers

# Register-level gates only for words of 16 bits or more, below the region gates,
# to keep the number of gated branches that the clock tree must balance small.
set_clock_gating -min_bits 16

# The core period is aimed at, not just given: below it time earns nothing, and
# what is left over is traded for area. A given clock that a first trial called
# out of reach left the netlist unsized.
set_free_period -least [expr {$period_ns * 1000}]

read_rtl -top $top -parameter SKID_DEPTH=$skid_depth {*}$sources

# Keep each reset synchronizer's test_mode bypass on a net of its own, so that the
# raw reset meets the logic behind it only through that gate.
if {$reset_keep eq "nets"} {
  set_dont_touch [get_nets *.rst_n]
} else {
  set_dont_touch [get_cells {*.u_bypass *.u_test_mode_n}]
}
read_sdc -read_dir /opt/signoff $sdc_file
if {[info commands grade_constraints] ne ""} {
  grade_constraints
}

# SYNTHESIS
synthesize -tradeoff 3 -stages $out_dir/hints
write_hints $out_dir/hints
write_netlist $out_dir/fld_synth.v

# REPORTS
report_results > $out_dir/results.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_checks -as_given -group_path_count 20 > $out_dir/worst_paths.txt
report_checks -as_given -group_path_count 5000 -format end > $out_dir/endpoints.txt

# WORST ENDPOINT GROUPS
# The bits and entries of one register make one group. The report lists the worst
# endpoints first, so the first one seen of each group is its worst.
set channel [open $out_dir/endpoints.txt]
set endpoints [split [read $channel] \n]
close $channel
set worst {}
set ends {}
foreach line $endpoints {
  if {![regexp {^Endpoint (\S+), slack (\S+), from (\S+)} $line -> endpoint slack start]} {
    continue
  }
  regsub {\$.*$} $endpoint {} register
  regsub -all {\[[0-9]+\]} $register {[*]} group
  if {![dict exists $worst $group]} {
    dict set worst $group [list $slack $start $endpoint]
  }
  dict incr ends $group
}
set channel [open $out_dir/worst_groups.txt w]
puts $channel [format "%-9s %-6s %-48s %s" slack ends group "worst path"]
foreach group [lrange [dict keys $worst] 0 19] {
  lassign [dict get $worst $group] slack start endpoint
  puts $channel [format "%-9.1f %-6d %-48s %s -> %s" $slack [dict get $ends $group] $group $start $endpoint]
}
close $channel
report_cell_usage -flat > $out_dir/cell_usage.txt

# CELLS BY KIND AND VT
set kinds {flop clock_gate buffer tie combinational macro}
foreach kind $kinds {
  set count($kind) 0
}
foreach vt $vt_list {
  set by_vt($vt) 0
}
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {[get_property $cell is_macro] || [string match fake* $master]} {
    set kind macro
  } elseif {[regexp {^(DFF|SDF)} $master]} {
    set kind flop
  } elseif {[string match ICG* $master]} {
    set kind clock_gate
  } elseif {[get_property $cell is_buffer]} {
    set kind buffer
  } elseif {[string match TIE* $master]} {
    set kind tie
  } else {
    set kind combinational
  }
  incr count($kind)
  if {[regexp {_ASAP7_75t_([A-Z]+)$} $master -> vt]} {
    incr by_vt($vt)
  }
}
set standard_cells [expr {$count(flop) + $count(clock_gate) + $count(buffer) + $count(tie) + $count(combinational)}]
set channel [open $out_dir/cell_kinds.txt w]
puts $channel "skid_depth $skid_depth"
foreach kind $kinds {
  puts $channel "$kind $count($kind)"
}
puts $channel "logic_cells [expr {$standard_cells - $count(buffer) - $count(tie)}]"
puts $channel "standard_cells $standard_cells"
foreach vt $vt_list {
  puts $channel [format "vt_%s %d %.1f%%" $vt $by_vt($vt) [expr {100.0 * $by_vt($vt) / $standard_cells}]]
}
close $channel
