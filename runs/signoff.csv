name,figure,value
unbrx,bench_hypotheses_per_read,1
unbrx,bench_new_detections,32
unbrx,bench_symbol_cycles,615120
unbrx,bench_symbol_end_ns,8.78145e+06
unbrx,bench_symbol_start_ns,1.39959e+06
unbrx,bench_tracked_bursts,64
unbrx,cell_area_um2,710613
unbrx,cell_power_mw,48.8349
unbrx,core_area_um2,6.55255e+06
unbrx,detection_margin,0
unbrx,die_area_um2,6.66799e+06
unbrx,excepted_endpoints,800
unbrx,exceptions,25
unbrx,hold_slack_ns,0.091444
unbrx,max_delays_ns,6
unbrx,multicycles,3
unbrx,period_ns,12
unbrx,power_mw,87.4225
unbrx,setup_slack_ns,0.617285
unbrx,synth_cells,40680
unbrx,timed_endpoints,102183
unbrx,wire_length_um,3.4331e+06
unbrx_compact,bench_hypotheses_per_read,1
unbrx_compact,bench_new_detections,32
unbrx_compact,bench_symbol_cycles,615120
unbrx_compact,bench_symbol_end_ns,8.78145e+06
unbrx_compact,bench_symbol_start_ns,1.39959e+06
unbrx_compact,bench_tracked_bursts,64
unbrx_compact,cell_area_um2,707880
unbrx_compact,cell_power_mw,48.7607
unbrx_compact,core_area_um2,5.49882e+06
unbrx_compact,detection_margin,0
unbrx_compact,die_area_um2,5.60423e+06
unbrx_compact,excepted_endpoints,800
unbrx_compact,exceptions,25
unbrx_compact,hold_slack_ns,0.071215
unbrx_compact,max_delays_ns,6
unbrx_compact,multicycles,3
unbrx_compact,period_ns,12
unbrx_compact,power_mw,87.3495
unbrx_compact,setup_slack_ns,0.195724
unbrx_compact,synth_cells,40680
unbrx_compact,timed_endpoints,102351
unbrx_compact,wire_length_um,3.3942e+06
unbrx_fast,bench_hypotheses_per_read,1
unbrx_fast,bench_new_detections,32
unbrx_fast,bench_symbol_cycles,615296
unbrx_fast,bench_symbol_end_ns,7.32785e+06
unbrx_fast,bench_symbol_start_ns,1.17454e+06
unbrx_fast,bench_tracked_bursts,64
unbrx_fast,cell_area_um2,718007
unbrx_fast,cell_power_mw,56.9837
unbrx_fast,core_area_um2,6.55255e+06
unbrx_fast,detection_margin,0
unbrx_fast,die_area_um2,6.66799e+06
unbrx_fast,excepted_endpoints,800
unbrx_fast,exceptions,25
unbrx_fast,hold_slack_ns,0.08987
unbrx_fast,max_delays_ns,6
unbrx_fast,multicycles,3
unbrx_fast,period_ns,10
unbrx_fast,power_mw,96.0597
unbrx_fast,setup_slack_ns,0.558472
unbrx_fast,synth_cells,42339
unbrx_fast,timed_endpoints,102213
unbrx_fast,wire_length_um,3.4109e+06
