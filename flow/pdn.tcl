# SUPPLY NETS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
define_pdn_grid -name core -voltage_domains CORE -pins [lindex $mesh_layers end]
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.0

# Signals stay on M7 and below, so M8 and M9 are filled to their limits:
# 2.0 um straps, 1.0 um apart, alternating between the nets. A 16 um bump
# pad then covers two or three straps of its own net.
set mesh_width 2.0
set mesh_pitch 6.0
foreach {layer extent} [list M8 $core_h M9 $core_w] {
  set count [expr {int($extent / $mesh_pitch)}]
  set offset [expr {($extent - $count * $mesh_pitch) / 2 + ($mesh_pitch / 2 - $mesh_width) / 2}]
  add_pdn_stripe -grid core -layer $layer -width $mesh_width -spacing [expr {$mesh_pitch / 2 - $mesh_width}] \
    -pitch $mesh_pitch -offset $offset -number_of_straps $count
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# MACRO GRIDS
# M5 straps cross the M4 supply pins of each macro and keep 1 um clear of
# its signal pin edge. The core straps stop 1 um short of a macro, inside
# the rows' halo, so that the last rail beside it still gets its via.
set grid_halo [expr {min($halo, $bank_pin_halo) - 1.0}]
define_pdn_grid -macro -name bank_grid -cells fakeram_256x64 -voltage_domains CORE \
  -halo [list $grid_halo $grid_halo $grid_halo $grid_halo]
add_pdn_stripe -grid bank_grid -layer M5 -width 0.12 -spacing 1.0 -pitch 3.2 -offset 1.0 -number_of_straps 5
add_pdn_connect -grid bank_grid -layers {M4 M5}
add_pdn_connect -grid bank_grid -layers {M5 M6}

# The queue macros draw the most current of any macro, so each gets four
# wide M5 pairs over its supply pins and its own M7 pairs up to the mesh.
# Their grids reach the core edge above and below, because pdngen can't
# repair the short channel that would be left between a macro and the edge.
# East buses leave on M4 and M6, which these straps leave free.
set queue_bottom $core_h
set queue_top $core_h
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} continue
  set box [$inst getBBox]
  set queue_bottom [expr {min($queue_bottom, double([$box yMin]) / $dbu - $core_y0)}]
  set queue_top [expr {min($queue_top, $core_y0 + $core_h - double([$box yMax]) / $dbu)}]
}
define_pdn_grid -macro -name queue_grid -cells fakeregfile_128x64 -voltage_domains CORE \
  -halo [list $grid_halo $queue_bottom $grid_halo $queue_top]
add_pdn_stripe -grid queue_grid -layer M5 -width 0.408 -spacing 0.442 -pitch 1.7 -offset 1.0 -number_of_straps 4
add_pdn_stripe -grid queue_grid -layer M7 -width 0.544 -spacing 0.816 -pitch 2.72 -offset 1.0 -number_of_straps 3
add_pdn_connect -grid queue_grid -layers {M4 M5}
add_pdn_connect -grid queue_grid -layers {M5 M6}
add_pdn_connect -grid queue_grid -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid queue_grid -layers {M7 M8}

pdngen
