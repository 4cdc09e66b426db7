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

# The macros draw 76 mW on 0.029 mm2, so the M8/M9 straps are 2.0 um wide
# (the layers' limit) over the bank array and east band and 1.2 um elsewhere,
# each pair on an 8 um pitch so that a 16 um bump pad covers two of each net.
set mesh_pitch 8.0
set bank_array_y0 [expr {$y_south_pairs - $halo - $core_y0}]
set bank_array_y1 [expr {$y_north_pairs + $bank_h + $halo - $core_y0}]
set wide_x0 [expr {$x_west_pairs - $halo - $core_x0}]
foreach {layer from to width} [list \
    M8 0 $bank_array_y0 1.2 \
    M8 $bank_array_y0 $bank_array_y1 2.0 \
    M8 $bank_array_y1 $core_h 1.2 \
    M9 0 $wide_x0 1.2 \
    M9 $wide_x0 $core_w 2.0] {
  set count [expr {int(($to - $from) / $mesh_pitch)}]
  if {$count < 1} continue
  set offset [expr {$from + ($to - $from - $count * $mesh_pitch) / 2 + ($mesh_pitch / 2 - $width) / 2}]
  add_pdn_stripe -grid core -layer $layer -width $width -spacing [expr {$mesh_pitch / 2 - $width}] \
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
set grid_halo [expr {$halo - 1.0}]
define_pdn_grid -macro -name bank_grid -cells fakeram_256x64 -voltage_domains CORE \
  -halo [list $grid_halo $grid_halo $grid_halo $grid_halo]
add_pdn_stripe -grid bank_grid -layer M5 -width 0.12 -spacing 1.0 -pitch 3.2 -offset 1.0 -number_of_straps 5
add_pdn_connect -grid bank_grid -layers {M4 M5}
add_pdn_connect -grid bank_grid -layers {M5 M6}

define_pdn_grid -macro -name queue_grid -cells fakeregfile_128x64 -voltage_domains CORE \
  -halo [list $grid_halo $grid_halo $grid_halo $grid_halo]
add_pdn_stripe -grid queue_grid -layer M5 -width 0.12 -spacing 1.0 -pitch 3.6 -offset 1.0 -number_of_straps 2
add_pdn_connect -grid queue_grid -layers {M4 M5}
add_pdn_connect -grid queue_grid -layers {M5 M6}

pdngen
