# FLOORPLAN OF THE COMPACT DERIVATIVE
# 509 rows hold the home and snoop column of four queue macros at their
# snapped origins, and the width is what the die goal leaves.
set utilization 0.62
set frozen_core {167.400 137.430}

# Macros meet the core edge without a halo, and the banks' pin faces keep
# 1 um, which widens the rows of each pair channel by 2 um.
set edge_halo 0.0
set bank_pin_halo 1.0

# The bands take what the central channel leaves, about 3.9 um each.
set band 3.9
set band_min 3.5


# The east channel routed at 67% in the first arrangement, 59% at placement,
# and most of the rise is hold cells at the pins of its seven queue macros.
# Its placement density is capped so that they find room. Widened by 1.2 um
# instead, it drew more logic and routed at 69%.
set east_channel_density 72

# With the retry lane and the skid buffers' fourth write port, the central
# channel placed at 66.7% and routed at 70.3% (run r26), over the 66% rule.
# Its placement density is capped, which moves the overflow into the pair
# channels: central 60.2% placed and 64.0% routed, pair channels 65.2% at
# most (run r27).
set central_channel_density 85
