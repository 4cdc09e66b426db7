# Static drop of one supply net, dumped layer by layer, for finding where
# the drop between the bumps and a macro's pins goes.
if {[info exists ::env(IR_DATABASE)]} {
  read_db $::env(IR_DATABASE)
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set net [$block findNet $::env(IR_NET)]

# SHEET AND CUT RESISTANCE
# The kit leaves M8 and M9 without resistance, so the extraction rules'
# values are set for every layer.
foreach {layer ohms} {V0 0.0 M1 1.268 V1 17.2 M2 0.832 V2 17.2 M3 0.654 V3 17.2 M4 0.487 V4 11.8
    M5 0.463 V5 11.8 M6 0.38 V6 8.2 M7 0.401 V7 8.2 M8 0.401 V8 6.3 M9 0.401 V9 6.3 Pad 0.401} {
  [$tech findLayer $layer] setResistance $ohms
}
foreach other [$block getNets] {
  if {[$other getSigType] eq "POWER"} { set_pdnsim_net_voltage -net [$other getName] -voltage 0.7 }
  if {[$other getSigType] eq "GROUND"} { set_pdnsim_net_voltage -net [$other getName] -voltage 0 }
}

# INSTANCE POWER
# Taken from a file of instance and watts, such as the power of the
# workload window.
set power [dict create]
set file [open $::env(IR_POWER)]
gets $file
while {[gets $file line] >= 0} {
  lassign [split $line ,] name watts
  dict set power $name $watts
}
close $file
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[dict exists $power $name]} { psm::set_inst_power $inst [sta::cmd_scene] [dict get $power $name] }
}

# FEED POINTS
# Each point of the sources file becomes a square pin as wide as the strap
# under it, and the net's own pins become plain wires.
set wire [odb::dbSWire_create $net ROUTED]
foreach port [$net getBTerms] {
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
    }
    odb::dbBPin_destroy $pin
  }
}
set port [lindex [$net getBTerms] 0]
set pin [odb::dbBPin_create $port]
set units [$block getDbUnitsPerMicron]
set file [open $::env(IR_SOURCES)]
set text [read $file]
close $file
regexp "sources.$::env(IR_NET) = \\\[(\[^\n\]*)\\\]\n" $text -> points
foreach {- layer_name x y} [regexp -all -inline {\["(\w+)", ([0-9.]+), ([0-9.]+)\]} $points] {
  set layer [$tech findLayer $layer_name]
  set px [expr {round($x * $units)}]
  set py [expr {round($y * $units)}]
  set half 0
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] ne $layer} continue
      if {$px < [$box xMin] || $px > [$box xMax] || $py < [$box yMin] || $py > [$box yMax]} continue
      set half [expr {min([$box getDX], [$box getDY]) / 2}]
    }
  }
  if {$half == 0} { error "no $layer_name strap under the point $x $y" }
  odb::dbBox_create $pin $layer [expr {$px - $half}] [expr {$py - $half}] [expr {$px + $half}] [expr {$py + $half}]
}
$pin setPlacementStatus FIRM

# The heat map takes the solution only if it follows the net before the
# analysis.
gui::set_heatmap IRDrop Net $::env(IR_NET)
analyze_power_grid -net $::env(IR_NET) -voltage_file $::env(IR_OUT)/$::env(IR_NET).voltage.csv

# DROP BY LAYER
foreach layer {M1 M2 M4 M5 M6 M7 M8 M9} {
  gui::set_heatmap IRDrop Layer $layer
  gui::set_heatmap IRDrop GridX 1
  gui::set_heatmap IRDrop GridY 1
  gui::set_heatmap IRDrop rebuild
  gui::dump_heatmap IRDrop $::env(IR_OUT)/$::env(IR_NET).$layer.csv
}
exit
