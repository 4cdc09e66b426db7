set utilization 0.52
set utilization_tolerance 0.02
set aspect_ratio 1.21
set aspect_min 1.0
set aspect_max 1.3
set frozen_core {181.548 150.120}

set site asap7sc7p5t
set core_margin 2.16
set halo 2.0
set bank_pin_halo 2.0
set edge_halo 2.0
set min_row 14.0
set tap_distance 25.0
set tap_cell TAPCELL_ASAP7_75t_R

set west_band 14.5
set pair_channel 26.0
set back_gap 0.5
set east_channel 18.5
set east_margin 0.0
set east_channel_density 0
set central_channel_density 0
set rsp_queue_gap 18.5
set band 10.0
set band_min 5.0
set mouth_depth 2.7

set bank_orient {MY R0 MY R0 R180 MX R180 MX}
set queue_orient {rsp R0 home MY snp MY dat R0}

set signal_layers M2-M7
set clock_layers M4-M7
set pin_layers_west_east {M4 M6}
set pin_layers_north_south {M5 M7}
set mesh_layers {M8 M9}
