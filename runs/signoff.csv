name,figure,value
fld,bench_cycles,9278
fld,bench_flit_rate_pct,100
fld,bench_idle_end_ns,8633.5
fld,bench_idle_start_ns,6633.5
fld,bench_latency_cycles,9
fld,bench_load_end_ns,5691.5
fld,bench_load_start_ns,1691.5
fld,bench_rsp_flit_rate_pct,100
fld,cell_area_um2,8012.56
fld,core_area_um2,27254
fld,die_area_um2,28705.5
fld,excepted_endpoints,378
fld,exceptions,14
fld,hold_slack_ns,0.007445
fld,max_delays_ns,1
fld,period_ns,1
fld,power_mw,136.204
fld,setup_slack_ns,0.069671
fld,synth_cells,41088
fld,timed_endpoints,45233
fld,wire_length_um,418441
fld_compact,bench_cycles,9278
fld_compact,bench_flit_rate_pct,100
fld_compact,bench_idle_end_ns,8633.5
fld_compact,bench_idle_start_ns,6633.5
fld_compact,bench_latency_cycles,9
fld_compact,bench_load_end_ns,5691.5
fld_compact,bench_load_start_ns,1691.5
fld_compact,bench_rsp_flit_rate_pct,100
fld_compact,cell_area_um2,8236.36
fld_compact,core_area_um2,23005.8
fld_compact,die_area_um2,24341.3
fld_compact,excepted_endpoints,426
fld_compact,exceptions,14
fld_compact,hold_slack_ns,0.011876
fld_compact,max_delays_ns,1
fld_compact,period_ns,1
fld_compact,power_mw,136.423
fld_compact,setup_slack_ns,0.034865
fld_compact,synth_cells,41436
fld_compact,timed_endpoints,45433
fld_compact,wire_length_um,427090
fld_eco,bench_cycles,9278
fld_eco,bench_flit_rate_pct,100
fld_eco,bench_idle_end_ns,8633.5
fld_eco,bench_idle_start_ns,6633.5
fld_eco,bench_latency_cycles,9
fld_eco,bench_load_end_ns,5691.5
fld_eco,bench_load_start_ns,1691.5
fld_eco,bench_rsp_flit_rate_pct,100
fld_eco,cell_area_um2,8095.28
fld_eco,core_area_um2,27254
fld_eco,die_area_um2,28705.5
fld_eco,excepted_endpoints,426
fld_eco,exceptions,14
fld_eco,hold_slack_ns,0.004253
fld_eco,max_delays_ns,1
fld_eco,period_ns,1
fld_eco,power_mw,136.414
fld_eco,setup_slack_ns,0.037015
fld_eco,synth_cells,41518
fld_eco,timed_endpoints,45433
fld_eco,wire_length_um,441433
fld_fast,bench_cycles,9385
fld_fast,bench_flit_rate_pct,100
fld_fast,bench_idle_end_ns,7887.8
fld_fast,bench_idle_start_ns,6069.8
fld_fast,bench_latency_cycles,9
fld_fast,bench_load_end_ns,5158.1
fld_fast,bench_load_start_ns,1522.1
fld_fast,bench_rsp_flit_rate_pct,100
fld_fast,cell_area_um2,8104.63
fld_fast,core_area_um2,27254
fld_fast,die_area_um2,28705.5
fld_fast,excepted_endpoints,426
fld_fast,exceptions,14
fld_fast,hold_slack_ns,0.007171
fld_fast,max_delays_ns,0.909
fld_fast,period_ns,0.909
fld_fast,power_mw,148.932
fld_fast,setup_slack_ns,0.030792
fld_fast,synth_cells,40778
fld_fast,timed_endpoints,45433
fld_fast,wire_length_um,446836
