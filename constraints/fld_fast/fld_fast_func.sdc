# 1.1 GHz grade (fld_fast): the released functional constraints with the core
# period and the resets' max delay at 909 ps.
# CLOCKS
create_clock -name clk -period 909 [get_ports clk]
create_clock -name ring_clk -period 5000 [get_ports ring_clk]

# MODE
# Placement sets FLD_SCAN_FREE, so that scan_en and test_mode are free and the
# shift paths are placed with the rest. From the clock tree on, the flow reads
# these constraints as sign-off does and times the shift mode on its own.
if {![info exists ::env(FLD_SCAN_FREE)]} {
  # Scan shift is off in operation.
  set_case_analysis 0 [get_ports scan_en]
  # Reset synchronizers are in use in operation.
  set_case_analysis 0 [get_ports test_mode]
}

source [file join [file dirname [info script]] fld_fast_common.sdc]

# CLK: WEST
set west_inputs [get_ports {w_valid w_type* w_flit*}]
set_input_delay {*}$core -max 400 $west_inputs
set_input_delay {*}$core -min 0 $west_inputs
set west_outputs [get_ports {w_crd_home w_crd_snp w_crd_rsp w_crd_dat}]
set_output_delay {*}$core -max 400 $west_outputs
set_output_delay {*}$core -min 0 $west_outputs

# CLK: EAST
set east_inputs [get_ports {e_home_ready e_snp_ready e_rsp_ready e_dat_ready}]
set_input_delay {*}$core -max 500 $east_inputs
set_input_delay {*}$core -min 0 $east_inputs
set east_outputs [get_ports {e_home_valid e_home_msg* e_snp_valid e_snp_msg* e_rsp_valid e_rsp_msg* e_dat_valid e_dat_msg*}]
set_output_delay {*}$core -max 500 $east_outputs
set_output_delay {*}$core -min 0 $east_outputs

# CLK: SOUTH
set south_inputs [get_ports {s_alloc_valid s_alloc_index* s_alloc_entry*}]
set_input_delay {*}$core -max 450 $south_inputs
set_input_delay {*}$core -min 0 $south_inputs
set_output_delay {*}$core -max 450 [get_ports s_alloc_ready]
set_output_delay {*}$core -min 0 [get_ports s_alloc_ready]

# CLK: NORTH
set_output_delay {*}$core -max 550 [get_ports n_err_report*]
set_output_delay {*}$core -min 0 [get_ports n_err_report*]

# CLK: SCAN
set scan_inputs [get_ports {scan_en test_mode scan_in*}]
set_input_delay {*}$core -max 500 $scan_inputs
set_input_delay {*}$core -min 0 $scan_inputs
set_output_delay {*}$core -max 500 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]

# RING_CLK: NORTH
set_input_delay {*}$ring -max 2000 [get_ports n_ring_in*]
set_input_delay {*}$ring -min 0 [get_ports n_ring_in*]
set_output_delay {*}$ring -max 2000 [get_ports n_ring_out*]
set_output_delay {*}$ring -min 0 [get_ports n_ring_out*]

# RING_CLK: SCAN
set_input_delay {*}$ring -max 500 [get_ports scan_ring_in]
set_input_delay {*}$ring -min 0 [get_ports scan_ring_in]
set_output_delay {*}$ring -max 500 [get_ports scan_ring_out]
set_output_delay {*}$ring -min 0 [get_ports scan_ring_out]

# RESETS
# rst_n clears the core reset synchronizer, which times its release to clk.
# Its fall also reaches the gated port outputs, through the synchronizer's
# asynchronous clear and a short net of their own, which timing does not
# carry as a path.
set_max_delay 909 -ignore_clock_latency -from [get_ports rst_n]
# The assertion of rst_n is asynchronous and has no hold relation.
set_false_path -hold -from [get_ports rst_n]
# The synchronizer's release opens the port gates in a cycle in which the port
# registers are still clear, so that edge carries no value to the pins. The
# bench checks these outputs low from the fall of rst_n to the end of the
# clear.
set_false_path -from [get_cells {u_core_reset_sync.stages*}] \
  -to [get_ports {s_alloc_ready e_home_valid e_snp_valid e_rsp_valid e_dat_valid w_crd_* n_err_report[31]}]
# ring_rst_n clears the ring reset synchronizer, which times its release to
# ring_clk. Its fall reaches the gate of n_ring_out in the same way.
set_max_delay 909 -ignore_clock_latency -from [get_ports ring_rst_n]
# The assertion of ring_rst_n is asynchronous and has no hold relation.
set_false_path -hold -from [get_ports ring_rst_n]
# The ring synchronizer's release opens the gate of n_ring_out while the ring
# unit's output register is still clear. The bench checks idle bytes on
# n_ring_out from the fall of ring_rst_n until the unit leaves reset.
set_false_path -from [get_cells {u_ring_reset_sync.stages*}] -to [get_ports n_ring_out*]
