# Congestion heat map of a layout at global route. The viewer runs its own
# global route of the stage's DEF with the flow's layer adjustments, since it
# cannot read the layout tool's database, and draws the usage of each gcell.
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(DEF_FILE)
if {![gui::enabled]} {
  error "the map needs openroad -gui"
}
set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/floorplan_settings.tcl
source $flow_dir/route_settings.tcl

# GLOBAL ROUTE
set_routing_layers -signal $signal_layers -clock $clock_layers
dict for {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $::env(REPORT_FILE)

# PICTURE
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set area [list [expr {[$die xMin] / $micron - 1}] [expr {[$die yMin] / $micron - 1}] \
  [expr {[$die xMax] / $micron + 1}] [expr {[$die yMax] / $micron + 1}]]
foreach type {Signal Clock Power Ground} {
  gui::set_display_controls "Nets/$type" visible false
}
gui::set_display_controls "Misc/Instances/Names" visible false
gui::set_display_controls "Instances/Physical/*" visible false
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
  gui::set_display_controls "Layers/$layer" visible false
}
gui::set_heatmap Routing ShowLegend 1
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
save_image -area $area -width [expr {[info exists ::env(IMAGE_WIDTH)] ? $::env(IMAGE_WIDTH) : 1200}] $::env(IMAGE_FILE)
