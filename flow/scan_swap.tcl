# SCAN FLOPS
# The SDFH twin has two more pins than the plain flop, so each flop is
# rebuilt under its own name rather than swapped in place.
set block [ord::get_db_block]
set db [ord::get_db]
set swapped 0
set reset_flops 0

foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^(DFF|DHL|DLL|SDF)} $master_name]} continue
  set name [$inst getName]
  if {[regexp {^u_(core|ring)_reset_sync[./]} [string map {\\ ""} $name]]} {
    incr reset_flops
    continue
  }
  if {![regexp {^DFFHQNx(\d+)_ASAP7_75t_(\w+)$} $master_name -> drive vt]} {
    error "flop $name is a $master_name, which has no scan twin"
  }
  set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  if {$twin eq "NULL"} {
    error "no SDFHx${drive}_ASAP7_75t_$vt in the libraries read"
  }

  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  incr swapped
}

if {$reset_flops != 4} {
  error "found $reset_flops reset synchronizer flops, expected 4"
}
puts "scan swap: $swapped flops now SDFH, $reset_flops reset synchronizer flops left plain"
