read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# PICTURE
# Signal and clock wires would hide the cells, and M1 to M4 hold no straps,
# only the rails and the macro obstructions. Only the VDD straps are drawn,
# because the VSS straps lie between them at the same pitch. The M8 mesh is
# left out too, since with M9 it would cover most of the core.
set options {
  {Nets/Signal false}
  {Nets/Clock false}
  {Nets/Ground false}
  {Misc/Instances/Names false}
  {Layers/M1 false}
  {Layers/M2 false}
  {Layers/M3 false}
  {Layers/M4 false}
  {Layers/M8 false}
}
set arguments {}
foreach option $options {
  lappend arguments -display_option $option
}
set width [expr {[info exists ::env(IMAGE_WIDTH)] ? $::env(IMAGE_WIDTH) : 1200}]
save_image -width $width {*}$arguments $::env(IMAGE_FILE)
