# 1.1 GHz grade (fld_fast): the released common constraints with the
# crossings' max delay at 909 ps, one core period of the grade.
# UNCERTAINTY
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
set_clock_uncertainty -setup 150 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

# ON-CHIP VARIATION
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The macros have a typical view only, so their own delays carry a wider derate at every corner.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x64]
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_128x64]

# PORT DRIVE AND LOAD
# The hand-off timing views are written without the driving cell, which the
# view writer would otherwise count into every arc.
if {![info exists ::env(FLD_VIEW)]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# PORT REFERENCE
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# CLOCK CROSSINGS
# The handshake request, address and write data are held stable and are captured behind the hs_req synchronizer.
set_max_delay 909 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# The same crossing has no hold relation, since the two clocks are asynchronous.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
# The acknowledge, read data and core_active are held stable and are captured behind ring-side synchronizers.
set_max_delay 909 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# The same crossing has no hold relation, since the two clocks are asynchronous.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
