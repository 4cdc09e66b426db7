# PLACEMENT OF THE 1.1 GHZ GRADE
# Repair sizes with LVT and SLVT only: RVT is about 24% slower than LVT at
# the slow corner, and the grade's paths have no room for it.
lappend place_dont_use *_ASAP7_75t_R
