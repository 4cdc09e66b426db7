set core_chains 20
set max_chain_flops 700
set scan_buffer BUFx4_ASAP7_75t_R
set scan_enable_fanout 24
set scan_out_gate AND2x2_ASAP7_75t_L

set block [ord::get_db_block]
set db [ord::get_db]

# CLOCK DOMAINS
# Each flop's clock is traced back through buffers and clock gates to its port.
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
      return [[lindex $bterms 0] getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} break
    set inst [$driver getInst]
    set next [$inst findITerm CLK]
    if {$next eq "NULL"} {
      set inputs {}
      foreach candidate [$inst getITerms] {
        if {[$candidate isInputSignal]} {
          lappend inputs $candidate
        }
      }
      if {[llength $inputs] != 1} break
      set next [lindex $inputs 0]
    }
    set net [$next getNet]
  }
  return ""
}

set domain [dict create]
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set port [clock_port [$inst findITerm CLK]]
  if {$port ni {clk ring_clk}} {
    error "scan flop [$inst getName] is clocked from '$port', not from clk or ring_clk"
  }
  dict set domain $inst $port
  lappend flops $inst
}

# A flop whose data cone reaches a flop of the other domain is the first
# stage of a synchronizer, or captures data qualified by one, and no chain
# may end on it. The cone is searched through logic to a bounded size.
proc source_flops {iterm} {
  set nets [list [$iterm getNet]]
  set seen [dict create]
  set flops {}
  while {[llength $nets] > 0 && [dict size $seen] < 256} {
    set nets [lassign $nets net]
    if {$net eq "NULL"} continue
    foreach candidate [$net getITerms] {
      if {![$candidate isOutputSignal]} continue
      set inst [$candidate getInst]
      if {[dict exists $seen $inst]} continue
      dict set seen $inst 1
      set master [$inst getMaster]
      if {[$inst findITerm CLK] ne "NULL" && ![string match ICG* [$master getName]]} {
        lappend flops $inst
      } elseif {![$master isBlock]} {
        foreach input [$inst getITerms] {
          if {[$input isInputSignal]} {
            lappend nets [$input getNet]
          }
        }
      }
    }
  }
  return $flops
}

set first_stages [dict create]
foreach inst $flops {
  foreach source [source_flops [$inst findITerm D]] {
    if {[dict exists $domain $source] && [dict get $domain $source] ne [dict get $domain $inst]} {
      dict set first_stages $inst 1
    }
  }
}

# ORDER BY LOCATION
# Flops are sorted along a Hilbert curve over the core, so that each run of
# the curve is a compact chain.
proc hilbert_index {order x y} {
  set size [expr {1 << $order}]
  set index 0
  for {set step [expr {$size >> 1}]} {$step > 0} {set step [expr {$step >> 1}]} {
    set rx [expr {($x & $step) > 0}]
    set ry [expr {($y & $step) > 0}]
    incr index [expr {$step * $step * ((3 * $rx) ^ $ry)}]
    if {$ry == 0} {
      if {$rx == 1} {
        set x [expr {$size - 1 - $x}]
        set y [expr {$size - 1 - $y}]
      }
      lassign [list $y $x] x y
    }
  }
  return $index
}

set core [$block getCoreArea]
set grid_order 10
set grid_size [expr {1 << $grid_order}]
proc curve_order {insts} {
  global core grid_order grid_size
  set keyed {}
  foreach inst $insts {
    set box [$inst getBBox]
    set x [expr {int(double(([$box xMin] + [$box xMax]) / 2 - [$core xMin]) / [$core dx] * ($grid_size - 1))}]
    set y [expr {int(double(([$box yMin] + [$box yMax]) / 2 - [$core yMin]) / [$core dy] * ($grid_size - 1))}]
    lappend keyed [list [hilbert_index $grid_order $x $y] $inst]
  }
  set ordered {}
  foreach pair [lsort -integer -index 0 $keyed] {
    lappend ordered [lindex $pair 1]
  }
  return $ordered
}

proc end_off_first_stage {chain} {
  global first_stages
  set last [expr {[llength $chain] - 1}]
  for {set index $last} {$index >= 0} {incr index -1} {
    if {![dict exists $first_stages [lindex $chain $index]]} {
      set flop [lindex $chain $index]
      return [linsert [lreplace $chain $index $index] end $flop]
    }
  }
  error "chain holds only synchronizer first stages"
}

# CHAINS
set core_flops {}
set ring_flops {}
foreach inst $flops {
  if {[dict get $domain $inst] eq "clk"} {
    lappend core_flops $inst
  } else {
    lappend ring_flops $inst
  }
}
set chain_length [expr {([llength $core_flops] + $core_chains - 1) / $core_chains}]
if {$chain_length > $max_chain_flops} {
  error "[llength $core_flops] core flops need chains of $chain_length, over $max_chain_flops"
}
if {[llength $ring_flops] == 0} {
  error "no scan flops on ring_clk"
}

set ordered [curve_order $core_flops]
set groups {}
set start 0
for {set index 0} {$index < $core_chains} {incr index} {
  set count [expr {([llength $ordered] - $start) / ($core_chains - $index)}]
  lappend groups [lrange $ordered $start [expr {$start + $count - 1}]]
  incr start $count
}

# The chains take scan_in[0] to scan_in[19] from west to east, as the ports lie.
set by_x {}
foreach group $groups {
  set sum 0.0
  foreach inst $group {
    set sum [expr {$sum + [[$inst getBBox] xMin]}]
  }
  lappend by_x [list [expr {$sum / [llength $group]}] $group]
}
set chains {}
set index 0
foreach pair [lsort -real -index 0 $by_x] {
  lappend chains [list core_$index clk "scan_in\[$index\]" "scan_out\[$index\]" [end_off_first_stage [lindex $pair 1]]]
  incr index
}
lappend chains [list ring ring_clk scan_ring_in scan_ring_out [end_off_first_stage [curve_order $ring_flops]]]

# STITCHING
# SDFH has only QN, so each stage inverts the shifted data.
proc output_net {iterm name} {
  global block
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $iterm connect $net
  }
  return $net
}

proc remove_tie {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      set tie [$iterm getInst]
      set loads 0
      foreach other [$net getITerms] {
        if {[$other isInputSignal]} { incr loads }
      }
      incr loads [llength [$net getBTerms]]
      if {$loads == 0} {
        odb::dbInst_destroy $tie
      }
    }
  }
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}

set scan_out_gate_master [$db findMaster $scan_out_gate]
set scan_out_gates {}
foreach chain $chains {
  lassign $chain name clock scan_in scan_out members
  set in_port [$block findBTerm $scan_in]
  set in_net [$in_port getNet]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create $block $scan_in]
    $in_port connect $in_net
  }
  set previous $in_net
  set position 0
  foreach inst $members {
    [$inst findITerm SI] connect $previous
    set previous [output_net [$inst findITerm QN] "scan_${name}_$position"]
    incr position
  }
  set out_port [$block findBTerm $scan_out]
  set old_net [$out_port getNet]
  $out_port disconnect
  if {$old_net ne "NULL"} {
    # Synthesis may share the tie cell of the port with other logic. The net
    # then stays, and it must lose the port's name, or a netlist written from
    # the layout joins it to the port again.
    $old_net rename "scan_tie_$name"
    remove_tie $old_net
  }

  # The scan outputs are gated by scan_en, so that they stay low in operation
  # as the interface requires, instead of following the last flop of a chain.
  set tail [lindex $members end]
  set gate [odb::dbInst_create $block $scan_out_gate_master scan_out_gate_$name]
  $gate setSourceType TIMING
  [$gate findITerm A] connect $previous
  lappend scan_out_gates [$gate findITerm B]
  set out_net [odb::dbNet_create $block scan_out_net_$name]
  [$gate findITerm Y] connect $out_net
  $out_port connect $out_net
  set box [$tail getBBox]
  $gate setLocation [$box xMin] [$box yMin]
  $gate setPlacementStatus PLACED
}

# SCAN ENABLE
# Every SE pin hangs on a buffer tree from scan_en, built by location. The
# register-level clock gates come out of synthesis with their test enable tied
# low, and join the tree like the flops.
set enable_port [$block findBTerm scan_en]
set enable_net [$enable_port getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $block scan_en]
  $enable_port connect $enable_net
}
set enable_pins {}
foreach chain $chains {
  foreach inst [lindex $chain 4] {
    lappend enable_pins [$inst findITerm SE]
  }
}
proc tied_low {net} {
  if {$net eq "NULL"} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match TIELO* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

set gate_pins {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set pin [$inst findITerm SE]
  set net [$pin getNet]
  if {![tied_low $net]} continue
  if {$net ne "NULL"} {
    $pin disconnect
    remove_tie $net
  }
  lappend gate_pins $pin
}
set gate_order {}
foreach inst [curve_order [lmap pin $gate_pins {$pin getInst}]] {
  lappend gate_order [$inst findITerm SE]
}
set enable_pins [concat $enable_pins $gate_order $scan_out_gates]

set buffer_master [$db findMaster $scan_buffer]
set level 0
set loads $enable_pins
while {[llength $loads] > $scan_enable_fanout} {
  set drivers {}
  for {set start 0} {$start < [llength $loads]} {incr start $scan_enable_fanout} {
    set group [lrange $loads $start [expr {$start + $scan_enable_fanout - 1}]]
    set suffix "${level}_[expr {$start / $scan_enable_fanout}]"
    set buffer [odb::dbInst_create $block $buffer_master scan_enable_buffer_$suffix]
    $buffer setSourceType TIMING
    set net [odb::dbNet_create $block scan_enable_$suffix]
    [$buffer findITerm Y] connect $net
    set sum_x 0.0
    set sum_y 0.0
    foreach load $group {
      $load connect $net
      set box [[$load getInst] getBBox]
      set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
      set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
    }
    $buffer setLocation [expr {round($sum_x / [llength $group])}] [expr {round($sum_y / [llength $group])}]
    $buffer setPlacementStatus PLACED
    lappend drivers [$buffer findITerm A]
  }
  set loads $drivers
  incr level
}
foreach load $loads {
  $load connect $enable_net
}
global_connect

# CHAIN LIST
set chain_file [open $::env(SCAN_CHAIN_FILE) w]
foreach chain $chains {
  lassign $chain name clock scan_in scan_out members
  puts $chain_file "chain $name $clock $scan_in $scan_out [llength $members]"
  foreach inst $members {
    puts $chain_file [string map {\\ ""} [$inst getName]]
  }
}
close $chain_file
puts "scan stitch: [llength $core_flops] core flops in $core_chains chains, [llength $ring_flops] ring flops in one, [dict size $first_stages] synchronizer first stages kept off chain ends, [llength $gate_order] clock gates and [llength $enable_pins] enable pins on the scan_en tree"
