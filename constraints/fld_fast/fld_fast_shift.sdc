# 1.1 GHz grade (fld_fast): the released shift constraints, as before, on the
# grade's common constraints.
# CLOCKS
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

# MODE
# Scan shift holds every chain in shift, and every region clock gate open through its test enable.
set_case_analysis 1 [get_ports scan_en]
# The reset synchronizers are bypassed, so both resets come straight from their ports.
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] fld_fast_common.sdc]

# CLK PORTS
set core_budget [expr {0.4 * 10000}]
set core_inputs [get_ports {rst_n scan_en test_mode scan_in* w_valid w_type* w_flit* e_*_ready s_alloc_valid s_alloc_index* s_alloc_entry*}]
set_input_delay {*}$core -max $core_budget $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set core_outputs [get_ports {scan_out* w_crd_* e_*_valid e_*_msg* s_alloc_ready n_err_report*}]
set_output_delay {*}$core -max $core_budget $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# RING_CLK PORTS
set ring_budget [expr {0.4 * 10000}]
set ring_inputs [get_ports {ring_rst_n scan_ring_in n_ring_in*}]
set_input_delay {*}$ring -max $ring_budget $ring_inputs
set_input_delay {*}$ring -min 0 $ring_inputs
set ring_outputs [get_ports {scan_ring_out n_ring_out*}]
set_output_delay {*}$ring -max $ring_budget $ring_outputs
set_output_delay {*}$ring -min 0 $ring_outputs
