# CLOCK TREE, ROUTING AND FINISH OF THE COMPACT DERIVATIVE
# In the first routed layout repair shrank an inverter of the scan_en tree
# from x8 to x1 at the north edge, and 107 enable pins saw up to 0.67 ns of
# slew at SS. The tree keeps the sizes that placement gave it.
set scan_enable_keep 1

# Port registers more than 20 ps ahead of their mean get a clock buffer of
# their own after the tree. In the same layout the branches of the East
# queues, the merge and the register file put port registers up to 45 ps
# ahead of the mean, and port skew failed sign-off at 50.1 ps against 50.
set port_clock_window 20
