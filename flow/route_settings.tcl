# CLOCK TREE
# The root buffer and the region gates stand in a block of gate_columns
# around the mean place of the clk sinks, no gate further than
# region_gate_reach from the root buffer.
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_wire_layer M5
set gate_columns 3
set region_gate_reach 5.0
set macro_clock_buffer BUFx12_ASAP7_75t_L  ;# drives the 25 fF clock pins of a macro
set scan_enable_fanout 64                  ;# stitched at 24, regrouped by repair
set port_clock_window 0                    ;# ps ahead of the port registers' mean, 0 for none
set port_clock_rounds 3
set root_net_held 1                        ;# 0 lets the tree builder buffer the root net

# SCAN ENABLE TREE
# Both modes hold scan_en constant, so repair sees no slew on its tree and
# may rebuild it from x1 cells. Enable pins then saw up to 347.5 ps at SS in
# fld (run r24), 371.0 ps in the grade (run r25) and 0.67 ns in the
# derivative (run r18), against the 320 ps limit. Every level keeps the tree
# as placement sized it.
set scan_enable_keep 1

# REPAIR
# The extracted wires came out a few ps faster than the estimates on hold
# paths, so hold is repaired to 10 ps.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*}
set hold_delay_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
set setup_margin 0
set hold_margin 10
set route_hold_margin 10

# GLOBAL ROUTING
# The data flows west to east, so the horizontal layers carry most of the
# demand. The vertical layers keep the platform's quarter for the detailed
# router, and the horizontal ones count in full: derated too, a few gcell
# edges beside the response queue stayed over capacity.
set layer_adjustments {M3 0.25 M5 0.25 M7 0.25}
set global_route_wns_floor -50

# FINISH
set filler_cells {}
foreach vt {L R SL} {
  lappend filler_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
