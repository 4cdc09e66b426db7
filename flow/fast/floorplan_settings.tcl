# FLOORPLAN OF THE 1.1 GHZ GRADE
# The grade is a drop-in for the 1.1 layout: the released floorplan settings
# stand as they are, so the die, core, macro places, pins and power grid are
# the released ones. Nothing is changed here yet.
