# CLOCK TREE, ROUTING AND FINISH OF THE COMPACT DERIVATIVE
# Pairs 1 and 3 have half of their registers west of their macros, about 300
# each in the west band, so their trees span the die and reach the registers
# up to 70 ps after those of the register file, the merge and the order
# queue, which lie beside the root. The builder balances the region trees
# only if it may buffer the root net.
set root_net_held 0

# Detailed routing took up to 6 ps of hold from scan paths inside the
# allocation queue that repair had left at 10 ps on global routes.
set route_hold_margin 14
