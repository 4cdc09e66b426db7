# PIN ORDER
set order_file [open $flow_dir/pin_order.txt]
set edge_pins [dict create west {} east {} north {} south {}]
foreach line [split [read $order_file] \n] {
  if {[regexp {^\s*(#|$)} $line]} continue
  lassign $line edge port
  if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $port -> bus msb lsb]} {
    for {set bit $msb} {$bit >= $lsb} {incr bit -1} {
      dict lappend edge_pins $edge "$bus\[$bit\]"
    }
  } else {
    dict lappend edge_pins $edge $port
  }
}
close $order_file

set listed [concat {*}[dict values $edge_pins]]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getName] ni $listed} {
    error "port [$bterm getName] is in no edge's pin order"
  }
}

# SPANS
# West and east pins run the height of the core, north to south. North pins
# are centred on the crossbar point, and south pins lie between the pair
# channels under the bank array, both west to east.
set die [$block getDieArea]
set die_x1 [expr {double([$die xMax]) / $dbu}]
set die_y1 [expr {double([$die yMax]) / $dbu}]
set corner 2.0
set north_half [expr {min($x_crossbar - $core_x0, $core_x1 - $x_crossbar) - $corner}]
set south_half [expr {($pair_w + $back_gap) / 2}]
set spans [dict create \
  west [list [expr {$core_y1 - $corner}] [expr {$core_y0 + $corner}]] \
  east [list [expr {$core_y1 - $corner}] [expr {$core_y0 + $corner}]] \
  north [list [expr {$x_crossbar - $north_half}] [expr {$x_crossbar + $north_half}]] \
  south [list [expr {$x_crossbar - $south_half}] [expr {$x_crossbar + $south_half}]]]

# PLACEMENT
dict for {edge pins} $edge_pins {
  lassign [dict get $spans $edge] start end
  set count [llength $pins]
  set step [expr {($end - $start) / $count}]
  set layers [expr {$edge in {west east} ? $pin_layers_west_east : $pin_layers_north_south}]
  set index 0
  foreach pin $pins {
    if {[$block findBTerm $pin] eq "NULL"} {
      error "pin order names $pin, which is not a port"
    }
    set along [expr {$start + ($index + 0.5) * $step}]
    switch $edge {
      west  { set location [list 0 $along] }
      east  { set location [list $die_x1 $along] }
      north { set location [list $along $die_y1] }
      south { set location [list $along 0] }
    }
    place_pin -pin_name $pin -layer [lindex $layers [expr {$index % 2}]] -location $location -force_to_die_boundary
    incr index
  }
}
