set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/floorplan_settings.tcl
# A level's own settings follow and change what they name.
if {[info exists ::env(FLD_SETTINGS)]} {
  if {[file exists $::env(FLD_SETTINGS)/floorplan_settings.tcl]} {
    source $::env(FLD_SETTINGS)/floorplan_settings.tcl
  }
}
set_thread_count $::env(NUM_CORES)

# LIBRARIES AND NETLIST
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_verilog $::env(SYNTH_NETLIST_FILES)
link_design $::env(DESIGN_NAME)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# OUTLINE FROM THE NETLIST
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

set db [ord::get_db]
set bank_master [$db findMaster fakeram_256x64]
set queue_master [$db findMaster fakeregfile_128x64]
set bank_w [expr {double([$bank_master getWidth]) / $dbu}]
set bank_h [expr {double([$bank_master getHeight]) / $dbu}]
set queue_w [expr {double([$queue_master getWidth]) / $dbu}]
set queue_h [expr {double([$queue_master getHeight]) / $dbu}]

foreach lib [$db getLibs] {
  set site_object [$lib findSite $site]
  if {$site_object ne "NULL"} break
}
set site_w [expr {double([$site_object getWidth]) / $dbu}]
set row_h [expr {double([$site_object getHeight]) / $dbu}]

# A row through the bank pairs holds the west band, both pairs and the east
# band, whose data column stands east_margin from the core edge. Width beyond
# that goes to the pair channels, which are the densest. Macros whose pinless
# sides face each other stand back_gap apart.
set row_fixed [expr {$west_band + $halo + 4 * $bank_w + 2 * $back_gap + 2 * $queue_w + $east_channel + $east_margin}]
set central_min [expr {$queue_h + 2 * $halo}]
set height_min [expr {max(4 * $queue_h + 2 * $edge_halo + 2 * $back_gap, 2 * $bank_h + 4 * $halo + $central_min + 2 * $band_min)}]
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set core_w [expr {max(sqrt($core_area * $aspect_ratio), $row_fixed + 2 * $pair_channel)}]
set core_w [expr {ceil($core_w / $site_w) * $site_w}]
set core_h [expr {max($core_area / $core_w, $height_min)}]
set core_h [expr {ceil($core_h / $row_h) * $row_h}]

# The outline was fixed at RTL freeze from the netlist of that time. The
# derivation above still runs, and the check below holds the netlist of
# today to the starting utilization within its tolerance.
if {[llength $frozen_core] == 2} {
  lassign $frozen_core core_w core_h
}
set pair_channel [expr {($core_w - $row_fixed) / 2}]

set aspect [expr {$core_w / $core_h}]
set start_utilization [expr {($cell_area + $macro_area) / $core_w / $core_h}]
if {$aspect < $aspect_min || $aspect > $aspect_max || abs($start_utilization - $utilization) > $utilization_tolerance} {
  error [format "core of %.1f x %.1f um has aspect %.3f and utilization %.3f; the arrangement needs %.1f um of width at %.1f um of height" \
    $core_w $core_h $aspect $start_utilization [expr {$row_fixed + 2 * $pair_channel}] $height_min]
}

# The central channel takes what the bands leave, but no less than the
# response queue needs.
set central_channel [expr {max($central_min, $core_h - 2 * $bank_h - 4 * $halo - 2 * $band)}]
set north_band [expr {($core_h - 2 * $bank_h - 4 * $halo - $central_channel) / 2}]
set south_band $north_band

set core_x0 $core_margin
set core_y0 $core_margin
set core_x1 [expr {$core_x0 + $core_w}]
set core_y1 [expr {$core_y0 + $core_h}]
initialize_floorplan -site $site \
  -die_area [list 0 0 [expr {$core_x1 + $core_margin}] [expr {$core_y1 + $core_margin}]] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]

# TRACKS
make_tracks M1 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.009 -y_pitch 0.036
foreach offset {0.045 0.081 0.117 0.153 0.189 0.225} {
  make_tracks M2 -x_offset 0.009 -x_pitch 0.036 -y_offset $offset -y_pitch 0.270
}
make_tracks M3 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.009 -y_pitch 0.036
set m4_track {0.012 0.048}
set m5_track {0.012 0.048}
make_tracks M4 -x_offset 0.009 -x_pitch 0.036 -y_offset [lindex $m4_track 0] -y_pitch [lindex $m4_track 1]
make_tracks M5 -x_offset [lindex $m5_track 0] -x_pitch [lindex $m5_track 1] -y_offset 0.012 -y_pitch 0.048
make_tracks M6 -x_offset 0.012 -x_pitch 0.048 -y_offset 0.016 -y_pitch 0.064
make_tracks M7 -x_offset 0.016 -x_pitch 0.064 -y_offset 0.016 -y_pitch 0.064
make_tracks M8 -x_offset 0.116 -x_pitch 0.080 -y_offset 0.116 -y_pitch 0.080
make_tracks M9 -x_offset 0.116 -x_pitch 0.080 -y_offset 0.116 -y_pitch 0.080
set_routing_layers -signal $signal_layers -clock $clock_layers

source $flow_dir/scan_swap.tcl

# MACRO POSITIONS
# Banks pair up around the crossbar point: NW {0,1}, NE {2,3}, SW {4,5},
# SE {6,7}, the west bank of each pair first.
set x_west_pairs [expr {$core_x0 + $west_band + $halo}]
set pair_w [expr {2 * $bank_w + $pair_channel}]
set x_east_pairs [expr {$x_west_pairs + $pair_w + $back_gap}]
set y_south_pairs [expr {$core_y0 + $south_band + $halo}]
set y_north_pairs [expr {$core_y1 - $north_band - $halo - $bank_h}]
set x_crossbar [expr {$x_west_pairs + $pair_w + $back_gap / 2}]
set y_crossbar [expr {($y_south_pairs + $bank_h + $y_north_pairs) / 2}]

set x_east_column [expr {$core_x1 - $east_margin - $queue_w}]
set x_west_column [expr {$x_east_column - $east_channel - $queue_w}]

proc macro_name {inst} {
  string map {\\ "" / .} [$inst getName]
}

# The origin is moved onto the row and site grid so that the macro's M4 pins
# sit on M4 tracks, then along the sites to the M5 track nearest its pins.
# A stacked macro moves only away from its neighbour (toward -1 down, 1 up).
proc place_macro_on_grid {inst orient x y {toward 0}} {
  global dbu core_x0 core_y0 core_x1 core_y1 site_w row_h m4_track m5_track
  lassign [lmap value $m4_track {expr {round($value * $dbu)}}] m4_offset m4_pitch
  lassign [lmap value $m5_track {expr {round($value * $dbu)}}] m5_offset m5_pitch
  set master [$inst getMaster]
  set width [$master getWidth]
  set height [$master getHeight]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} continue
    set box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    break
  }
  if {$orient in {MY R180}} { set pin_x [expr {$width - $pin_x}] }
  if {$orient in {MX R180}} { set pin_y [expr {$height - $pin_y}] }

  set x0 [expr {round($core_x0 * $dbu)}]
  set y0 [expr {round($core_y0 * $dbu)}]
  set site [expr {round($site_w * $dbu)}]
  set row [expr {round($row_h * $dbu)}]
  set row_index [expr {round(($y * $dbu - $y0) / $row)}]
  set best_y ""
  for {set step 0} {$step < 40 && $best_y eq ""} {incr step} {
    foreach candidate [list [expr {$row_index + $step}] [expr {$row_index - $step}]] {
      set origin [expr {$y0 + $candidate * $row}]
      if {$origin < $y0 || $origin + $height > round($core_y1 * $dbu)} continue
      if {($origin - $y * $dbu) * $toward < 0} continue
      if {($origin + $pin_y - $m4_offset) % $m4_pitch == 0} {
        set best_y $origin
        break
      }
    }
  }
  if {$best_y eq ""} {
    error "no row puts the pins of [macro_name $inst] on M4 tracks"
  }
  set site_index [expr {round(($x * $dbu - $x0) / $site)}]
  set best_x ""
  set best_miss 0
  foreach step {0 1 -1 2 -2 3 -3 4 -4} {
    set origin [expr {$x0 + ($site_index + $step) * $site}]
    if {$origin < $x0 || $origin + $width > round($core_x1 * $dbu)} continue
    set miss [expr {abs((($origin + $pin_x - $m5_offset) % $m5_pitch + $m5_pitch / 2) % $m5_pitch - $m5_pitch / 2)}]
    if {$best_x eq "" || $miss < $best_miss} {
      set best_x $origin
      set best_miss $miss
    }
  }

  if {$best_x eq ""} {
    error "no site keeps [macro_name $inst] inside the core"
  }
  $inst setOrient $orient
  $inst setLocation $best_x $best_y
  $inst setPlacementStatus FIRM
}

# MACRO QUERY
set banks {}
set queues {}
foreach inst [$block getInsts] {
  set name [macro_name $inst]
  set master [[$inst getMaster] getName]
  if {$master eq "fakeram_256x64" && [regexp {^gen_bank\[(\d+)\]\.u_bank\.u_sram\.u_macro$} $name -> index]} {
    dict set banks $index $inst
  } elseif {$master eq "fakeregfile_128x64" && [regexp {^u_(rsp|home|snp|dat)_queue\.gen_sram\[(\d+)\]\.u_sram\.u_macro$} $name -> queue index]} {
    dict set queues $queue $index $inst
  } elseif {[[$inst getMaster] isBlock]} {
    error "macro $name of $master has no place in the floorplan"
  }
}

# A planned macro that synthesis removed leaves its place empty, and the
# floorplan check then fails on the count.
set missing {}
for {set bank 0} {$bank < 8} {incr bank} {
  if {![dict exists $banks $bank]} {
    lappend missing "gen_bank\[$bank\]"
  }
}
foreach {queue count} {rsp 2 home 2 snp 2 dat 3} {
  for {set index 0} {$index < $count} {incr index} {
    if {![dict exists $queues $queue $index]} {
      lappend missing "u_${queue}_queue.gen_sram\[$index\]"
    }
  }
}
if {[llength $missing] > 0} {
  puts "WARNING: planned macros missing from the netlist: [join $missing {, }]"
}
proc place_planned {table keys orient x y} {
  if {[dict exists $table {*}$keys]} {
    place_macro_on_grid [dict get $table {*}$keys] $orient $x $y
  }
}

# tracking banks
for {set bank 0} {$bank < 8} {incr bank} {
  set pair [expr {$bank / 2}]
  set x [expr {($pair % 2 ? $x_east_pairs : $x_west_pairs) + ($bank % 2) * ($bank_w + $pair_channel)}]
  set y [expr {$pair < 2 ? $y_north_pairs : $y_south_pairs}]
  place_planned $banks $bank [lindex $bank_orient $bank] $x $y
}

# response queue, pins toward the decoder
set y [expr {$y_crossbar - $queue_h / 2}]
foreach index {0 1} {
  set x [expr {$x_west_pairs + $index * ($queue_w + $rsp_queue_gap)}]
  place_planned $queues [list rsp $index] [dict get $queue_orient rsp] $x $y
}

# east band, home and snoop facing the data column; home stacks down from
# the top and the others up from the bottom, which leaves the gap in the
# west column at mid height for the merge's wires to the East pins
foreach {column toward stack} {west -1 {home 0 home 1} west 1 {snp 1 snp 0} east 1 {dat 2 dat 1 dat 0}} {
  set x [expr {$column eq "west" ? $x_west_column : $x_east_column}]
  set y [expr {$toward < 0 ? $core_y1 - $edge_halo - $queue_h : $core_y0 + $edge_halo}]
  foreach {queue index} $stack {
    if {![dict exists $queues $queue $index]} continue
    set inst [dict get $queues $queue $index]
    place_macro_on_grid $inst [dict get $queue_orient $queue] $x $y $toward
    set box [$inst getBBox]
    if {$toward < 0} {
      set y [expr {double([$box yMin]) / $dbu - $back_gap - $queue_h}]
    } else {
      set y [expr {double([$box yMax]) / $dbu + $back_gap}]
    }
  }
}

# halos
# A bank's pin face may take a narrower halo than its other faces, and a
# face on the core edge takes edge_halo.
set core_box [list [expr {round($core_x0 * $dbu)}] [expr {round($core_y0 * $dbu)}] \
  [expr {round($core_x1 * $dbu)}] [expr {round($core_y1 * $dbu)}]]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set sides [list $halo $halo $halo $halo]
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    lset sides [expr {[$inst getOrient] in {MY R180} ? 2 : 0}] $bank_pin_halo
  }
  set box [$inst getBBox]
  foreach index {0 1 2 3} edge [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
    if {$edge == [lindex $core_box $index]} {
      lset sides $index $edge_halo
    }
  }
  odb::dbBox_create $inst {*}[lmap side $sides {expr {round($side * $dbu)}}]
}

# ROWS AND TAPS
tapcell -tapcell_master $tap_cell -endcap_master $tap_cell \
  -distance $tap_distance -halo_width_x $halo -halo_width_y $halo -row_min_width $min_row

# CHANNEL MOUTHS
# Soft blockages keep global placement from packing the ends of the pair
# channels, where the wires to the central channel and the bands leave.
foreach pair {0 1 2 3} {
  if {![dict exists $banks [expr {2 * $pair}]] || ![dict exists $banks [expr {2 * $pair + 1}]]} continue
  set west [[dict get $banks [expr {2 * $pair}]] getBBox]
  set east [[dict get $banks [expr {2 * $pair + 1}]] getBBox]
  set x1 [expr {double([$west xMax]) / $dbu + $bank_pin_halo}]
  set x2 [expr {double([$east xMin]) / $dbu - $bank_pin_halo}]
  set y1 [expr {double([$west yMin]) / $dbu}]
  set y2 [expr {double([$west yMax]) / $dbu}]
  create_blockage -soft -region [list $x1 $y1 $x2 [expr {$y1 + $mouth_depth}]]
  create_blockage -soft -region [list $x1 [expr {$y2 - $mouth_depth}] $x2 $y2]
}

source $flow_dir/pdn.tcl
source $flow_dir/pins.tcl

# RECORD
set report [open $::env(REPORTS_DIR)/2_floorplan.rpt w]
puts $report [format "cell area %.1f um2, macro area %.1f um2" $cell_area $macro_area]
puts $report [format "core %.3f x %.3f um, aspect %.3f, utilization %.3f" $core_w $core_h $aspect $start_utilization]
puts $report [format "pair channel %.2f um, central channel %.2f um, north and south bands %.2f um" $pair_channel $central_channel $north_band]
puts $report [format "crossbar point %.2f %.2f um" $x_crossbar $y_crossbar]
if {[llength $missing] > 0} {
  puts $report "planned macros missing from the netlist: [join $missing {, }]"
}
foreach inst [lsort -command {apply {{a b} {string compare [macro_name $a] [macro_name $b]}}} [$block getInsts]] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  puts $report [format "%-44s %-4s %9.3f %9.3f %9.3f %9.3f" [macro_name $inst] [$inst getOrient] \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}
close $report

write_db $::env(RESULTS_DIR)/2_floorplan.odb
write_def $::env(RESULTS_DIR)/2_floorplan.def
