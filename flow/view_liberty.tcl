# PORTS OF THE LAYOUT
set expected [dict create]
set channel [open $::env(PINS_FILE)]
while {[gets $channel line] >= 0} {
  if {[string match #* $line] || [string trim $line] eq ""} {
    continue
  }
  dict set expected [lindex $line 0] [lindex $line 1]
}
close $channel

# The timer matches each cell fld_top against the first one read, and would
# warn at every arc that the two modes do not share.
suppress_msg 1111

set failures 0
foreach file $::env(LIBERTY_FILES) {
  set before [get_libs -quiet *]
  if {[catch {read_liberty $file} message]} {
    puts "FAIL: $file: $message"
    incr failures
    continue
  }
  set added [lmap lib [get_libs -quiet *] { if {$lib in $before} continue; set lib }]
  set name [file rootname [file tail $file]]
  if {[llength $added] != 1 || [get_name [lindex $added 0]] ne $name} {
    puts "FAIL: $file: expected one library named $name"
    incr failures
    continue
  }
  set cell [get_lib_cells -quiet $name/fld_top]
  if {$cell eq ""} {
    puts "FAIL: $file: no cell fld_top"
    incr failures
    continue
  }

  # PORTS OF THE CELL
  # Every port of the layout must be a port of the cell, in the same direction.
  set found [dict create]
  set ports [$cell liberty_port_iterator]
  while {[$ports has_next]} {
    set port [$ports next]
    if {[$port is_bus]} {
      set members [$port member_iterator]
      while {[$members has_next]} {
        set member [$members next]
        dict set found [get_name $member] [sta::liberty_port_direction $member]
      }
      $members finish
    } elseif {[$port is_pwr_gnd]} {
      dict set found [get_name $port] inout
    } else {
      dict set found [get_name $port] [sta::liberty_port_direction $port]
    }
  }
  $ports finish
  set wrong 0
  dict for {port direction} $expected {
    if {![dict exists $found $port]} {
      puts "FAIL: $file: no port $port"
      incr wrong
    } elseif {[dict get $found $port] ne $direction} {
      puts "FAIL: $file: $port is [dict get $found $port], the layout gives $direction"
      incr wrong
    }
  }
  foreach port [dict keys $found] {
    if {![dict exists $expected $port]} {
      puts "FAIL: $file: port $port is not in the layout"
      incr wrong
    }
  }
  if {$wrong} {
    incr failures
    continue
  }

  # SCAN OUTPUTS
  # The scan outputs are held low in operation, so only a shift view may
  # carry a clock-to-output arc at them, and a shift view must at each one.
  set shift [string match fld_top_shift_* $name]
  set timed [dict create]
  foreach arcs [$cell timing_arc_sets] {
    if {[$arcs role] eq "Reg Clk to Q" && [$arcs to] ne "NULL"} {
      dict set timed [get_name [$arcs to]] 1
    }
  }
  set scan_outputs [lsort -dictionary [dict keys [dict filter $expected script {port direction} {
    expr {[string match scan_* $port] && $direction eq "output"}
  }]]]
  if {$scan_outputs eq ""} {
    puts "FAIL: $::env(PINS_FILE): no scan outputs"
    incr wrong
  }
  foreach port $scan_outputs {
    if {$shift && ![dict exists $timed $port]} {
      puts "FAIL: $file: $port has no clock-to-output arc in a shift view"
      incr wrong
    } elseif {!$shift && [dict exists $timed $port]} {
      puts "FAIL: $file: $port has a clock-to-output arc in a functional view"
      incr wrong
    }
  }
  if {$wrong} {
    incr failures
    continue
  }
  set count [llength $scan_outputs]
  if {$shift} {
    puts "$name: shift view, cell fld_top with [dict size $found] ports as in the layout, clock-to-output at all $count scan outputs"
  } else {
    puts "$name: functional view, cell fld_top with [dict size $found] ports as in the layout, no arc at the $count scan outputs"
  }
}
if {$failures} {
  exit 1
}
