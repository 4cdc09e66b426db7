name,figure,value
fld,bench_cycles,9238
fld,bench_flit_rate_pct,100
fld,bench_idle_end_ns,8590.5
fld,bench_idle_start_ns,6590.5
fld,bench_latency_cycles,9
fld,bench_load_end_ns,5648.5
fld,bench_load_start_ns,1646.5
fld,bench_rsp_flit_rate_pct,100
fld,cell_area_um2,7498.87
fld,core_area_um2,27254
fld,die_area_um2,28705.5
fld,excepted_endpoints,356
fld,exceptions,12
fld,hold_slack_ns,0.006504
fld,max_delays_ns,1
fld,period_ns,1
fld,power_mw,138.112
fld,setup_slack_ns,0.051277
fld,synth_cells,38903
fld,timed_endpoints,43655
fld,wire_length_um,392181
fld_compact,bench_cycles,9238
fld_compact,bench_flit_rate_pct,100
fld_compact,bench_idle_end_ns,8590.5
fld_compact,bench_idle_start_ns,6590.5
fld_compact,bench_latency_cycles,9
fld_compact,bench_load_end_ns,5648.5
fld_compact,bench_load_start_ns,1646.5
fld_compact,bench_rsp_flit_rate_pct,100
fld_compact,cell_area_um2,7698.55
fld_compact,core_area_um2,23005.8
fld_compact,die_area_um2,24341.3
fld_compact,excepted_endpoints,404
fld_compact,exceptions,12
fld_compact,hold_slack_ns,0.01172
fld_compact,max_delays_ns,1
fld_compact,period_ns,1
fld_compact,power_mw,138.601
fld_compact,setup_slack_ns,0.069402
fld_compact,synth_cells,38917
fld_compact,timed_endpoints,43855
fld_compact,wire_length_um,386066
fld_eco,bench_cycles,9238
fld_eco,bench_flit_rate_pct,100
fld_eco,bench_idle_end_ns,8590.5
fld_eco,bench_idle_start_ns,6590.5
fld_eco,bench_latency_cycles,9
fld_eco,bench_load_end_ns,5648.5
fld_eco,bench_load_start_ns,1646.5
fld_eco,bench_rsp_flit_rate_pct,100
fld_eco,cell_area_um2,7582.84
fld_eco,core_area_um2,27254
fld_eco,die_area_um2,28705.5
fld_eco,excepted_endpoints,404
fld_eco,exceptions,12
fld_eco,hold_slack_ns,0.006502
fld_eco,max_delays_ns,1
fld_eco,period_ns,1
fld_eco,power_mw,138.333
fld_eco,setup_slack_ns,0.044307
fld_eco,synth_cells,39336
fld_eco,timed_endpoints,43855
fld_eco,wire_length_um,415515
fld_fast,bench_cycles,9319
fld_fast,bench_flit_rate_pct,100
fld_fast,bench_idle_end_ns,7829.7
fld_fast,bench_idle_start_ns,6011.7
fld_fast,bench_latency_cycles,9
fld_fast,bench_load_end_ns,5158.1
fld_fast,bench_load_start_ns,1521.2
fld_fast,bench_rsp_flit_rate_pct,100
fld_fast,cell_area_um2,7542.55
fld_fast,core_area_um2,27254
fld_fast,die_area_um2,28705.5
fld_fast,excepted_endpoints,404
fld_fast,exceptions,12
fld_fast,hold_slack_ns,0.006513
fld_fast,max_delays_ns,0.909
fld_fast,period_ns,0.909
fld_fast,power_mw,152.685
fld_fast,setup_slack_ns,0.027943
fld_fast,synth_cells,37998
fld_fast,timed_endpoints,43855
fld_fast,wire_length_um,392740
