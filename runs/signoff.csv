name,figure,value
cluster_engine,bench_cycles_per_crossing,8
cluster_engine,bench_latency_cycles,17
cluster_engine,cell_area_um2,218103
cluster_engine,core_area_um2,327389
cluster_engine,die_area_um2,333512
cluster_engine,excepted_endpoints,1272
cluster_engine,exceptions,10
cluster_engine,hold_slack_ns,0.070972
cluster_engine,max_delays_ns,12.5
cluster_engine,period_ns,12.5
cluster_engine,power_mw,4.52868
cluster_engine,setup_slack_ns,0.244625
cluster_engine,synth_cells,15449
cluster_engine,timed_endpoints,12719
cluster_engine,wire_length_um,798568
cluster_engine-eco,bench_cycles_per_crossing,8
cluster_engine-eco,bench_latency_cycles,17
cluster_engine-eco,cell_area_um2,218103
cluster_engine-eco,cells_touched,0
cluster_engine-eco,core_area_um2,327389
cluster_engine-eco,die_area_um2,333512
cluster_engine-eco,excepted_endpoints,1272
cluster_engine-eco,exceptions,10
cluster_engine-eco,hold_slack_ns,0.071504
cluster_engine-eco,max_delays_ns,12.5
cluster_engine-eco,period_ns,12.5
cluster_engine-eco,power_mw,4.55
cluster_engine-eco,setup_slack_ns,0.242292
cluster_engine-eco,synth_cells,15636
cluster_engine-eco,timed_endpoints,12719
cluster_engine-eco,wire_length_um,818280
waal_fex,bench_cycles_per_crossing,8
waal_fex,bench_latency_cycles,17
waal_fex,cell_area_um2,237314
waal_fex,core_area_um2,5.96527e+06
waal_fex,die_area_um2,6.03063e+06
waal_fex,excepted_endpoints,676
waal_fex,exceptions,10
waal_fex,hold_slack_ns,0.054148
waal_fex,max_delays_ns,12.5
waal_fex,period_ns,12.5
waal_fex,power_mw,111.037
waal_fex,setup_slack_ns,0.321597
waal_fex,synth_cells,8451
waal_fex,timed_endpoints,19235
waal_fex,wire_length_um,2.7509e+06
waal_fex-eco,bench_cycles_per_crossing,8
waal_fex-eco,bench_latency_cycles,17
waal_fex-eco,cell_area_um2,237314
waal_fex-eco,cells_touched,0
waal_fex-eco,core_area_um2,5.96527e+06
waal_fex-eco,die_area_um2,6.03063e+06
waal_fex-eco,excepted_endpoints,676
waal_fex-eco,exceptions,10
waal_fex-eco,hold_slack_ns,0.055212
waal_fex-eco,max_delays_ns,12.5
waal_fex-eco,period_ns,12.5
waal_fex-eco,power_mw,111.229
waal_fex-eco,setup_slack_ns,0.318003
waal_fex-eco,synth_cells,8455
waal_fex-eco,timed_endpoints,19235
waal_fex-eco,wire_length_um,2.78744e+06
waal_fex_l64,bench_cycles_per_crossing,8
waal_fex_l64,bench_latency_cycles,17
waal_fex_l64,cell_area_um2,252636
waal_fex_l64,core_area_um2,6.99299e+06
waal_fex_l64,die_area_um2,7.05998e+06
waal_fex_l64,excepted_endpoints,680
waal_fex_l64,exceptions,10
waal_fex_l64,hold_slack_ns,0.071388
waal_fex_l64,max_delays_ns,12.5
waal_fex_l64,period_ns,12.5
waal_fex_l64,power_mw,121.981
waal_fex_l64,setup_slack_ns,0.216133
waal_fex_l64,synth_cells,8640
waal_fex_l64,timed_endpoints,19525
waal_fex_l64,wire_length_um,2.90938e+06
