# CLOCK TREE, ROUTING AND FINISH OF THE 1.1 GHZ GRADE
# Repair sizes with LVT and SLVT only, as in placement. The hold delay cells
# of every flavour stay open to hold repair, which frees them by name.
lappend dont_use *_ASAP7_75t_R

# Repair merged the stitched scan_en tree into a net of 67 loads after the
# clock tree (run f01), above the 64 that the stage checks allow: wide nets
# are split again behind buffers of their own after each repair.
set scan_enable_split 1
set scan_enable_split_buffer BUFx4_ASAP7_75t_L
