read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# Layer colours can only be set in the viewer's own session.
if {![gui::enabled]} {
  error "the picture needs openroad -gui"
}

# AREA
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set width [expr {[info exists ::env(IMAGE_WIDTH)] ? $::env(IMAGE_WIDTH) : 1200}]
set die [$block getDieArea]
set margin 1.0
set area [list [expr {[$die xMin] / $micron - $margin}] [expr {[$die yMin] / $micron - $margin}] \
  [expr {[$die xMax] / $micron + $margin}] [expr {[$die yMax] / $micron + $margin}]]
set pixel [expr {max(1, round(([lindex $area 2] - [lindex $area 0]) * $micron / $width))}]

# STRAP OUTLINES
# The viewer fills every shape in the colour of its layer, and the filled M9
# straps of both rails would cover two thirds of the core. This session
# therefore draws each M9 strap as a frame one pixel wide, on a net of its
# own: VDD on M9 and VSS on M8, so that each rail takes the colour of its
# layer. The frame nets are typed analog to stay visible while every supply
# wire, the M8 mesh included, is hidden. Nothing is written back.
# PICTURE_STRAPS=0 leaves the straps out, for a picture of cells, macros and
# channels alone.
set rails {VDD M9 #ff3030 VSS M8 #30a0ff}
if {[info exists ::env(PICTURE_STRAPS)] && !$::env(PICTURE_STRAPS)} {
  set rails {}
}
set tech [ord::get_db_tech]
foreach {rail layer_name color} $rails {
  set straps {}
  foreach wire [[$block findNet $rail] getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  if {$straps eq ""} {
    error "$rail has no straps on M9"
  }

  set layer [$tech findLayer $layer_name]
  set net [odb::dbNet_create $block ${rail}_outline]
  $net setSigType ANALOG
  $net setSpecial
  set outline [odb::dbSWire_create $net ROUTED]
  foreach strap $straps {
    lassign $strap x1 y1 x2 y2
    odb::dbSBox_create $outline $layer $x1 $y1 [expr {$x1 + $pixel}] $y2 STRIPE
    odb::dbSBox_create $outline $layer [expr {$x2 - $pixel}] $y1 $x2 $y2 STRIPE
    odb::dbSBox_create $outline $layer $x1 $y1 $x2 [expr {$y1 + $pixel}] STRIPE
    odb::dbSBox_create $outline $layer $x1 [expr {$y2 - $pixel}] $x2 $y2 STRIPE
  }
  gui::set_display_controls "Layers/$layer_name" color $color
}

# PICTURE
# Cells are drawn in grey and macros in black, with no wires but the frames.
foreach type {Signal Clock Power Ground} {
  gui::set_display_controls "Nets/$type" visible false
}
gui::set_display_controls "Misc/Instances/Names" visible false
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  gui::set_display_controls "Layers/$layer" visible false
}

# Without the straps, filler cells are hidden too, so that the logic and the
# channels between the macros stand out.
if {$rails eq ""} {
  gui::set_display_controls "Instances/Physical/*" visible false
}

# In a -gui session save_image writes nothing unless it is given the area.
save_image -area $area -width $width $::env(IMAGE_FILE)
