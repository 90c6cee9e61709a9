name,figure,value
unbrx,bench_hypotheses_per_read,1
unbrx,bench_new_detections,32
unbrx,bench_symbol_cycles,615120
unbrx,bench_symbol_end_ns,8.78145e+06
unbrx,bench_symbol_start_ns,1.39959e+06
unbrx,bench_tracked_bursts,64
unbrx,cell_area_um2,731420
unbrx,cell_power_mw,49.3907
unbrx,core_area_um2,6.55255e+06
unbrx,detection_margin,0
unbrx,die_area_um2,6.66799e+06
unbrx,excepted_endpoints,800
unbrx,exceptions,25
unbrx,hold_slack_ns,0.068676
unbrx,max_delays_ns,6
unbrx,multicycles,3
unbrx,period_ns,12
unbrx,power_mw,87.9854
unbrx,setup_slack_ns,0.793771
unbrx,synth_cells,40839
unbrx,timed_endpoints,102646
unbrx,wire_length_um,3.44146e+06
unbrx_compact,bench_hypotheses_per_read,1
unbrx_compact,bench_new_detections,32
unbrx_compact,bench_symbol_cycles,615120
unbrx_compact,bench_symbol_end_ns,8.78145e+06
unbrx_compact,bench_symbol_start_ns,1.39959e+06
unbrx_compact,bench_tracked_bursts,64
unbrx_compact,cell_area_um2,726005
unbrx_compact,cell_power_mw,49.1837
unbrx_compact,core_area_um2,5.49882e+06
unbrx_compact,detection_margin,0
unbrx_compact,die_area_um2,5.60423e+06
unbrx_compact,excepted_endpoints,800
unbrx_compact,exceptions,25
unbrx_compact,hold_slack_ns,0.082545
unbrx_compact,max_delays_ns,6
unbrx_compact,multicycles,3
unbrx_compact,period_ns,12
unbrx_compact,power_mw,87.7848
unbrx_compact,setup_slack_ns,0.46325
unbrx_compact,synth_cells,40839
unbrx_compact,timed_endpoints,102739
unbrx_compact,wire_length_um,3.30639e+06
unbrx_eco1,bench_hypotheses_per_read,1
unbrx_eco1,bench_new_detections,32
unbrx_eco1,bench_symbol_cycles,615120
unbrx_eco1,bench_symbol_end_ns,8.78145e+06
unbrx_eco1,bench_symbol_start_ns,1.39959e+06
unbrx_eco1,bench_tracked_bursts,64
unbrx_eco1,cell_area_um2,731420
unbrx_eco1,cell_power_mw,49.3968
unbrx_eco1,core_area_um2,6.55255e+06
unbrx_eco1,detection_margin,0
unbrx_eco1,die_area_um2,6.66799e+06
unbrx_eco1,excepted_endpoints,800
unbrx_eco1,exceptions,25
unbrx_eco1,hold_slack_ns,0.068711
unbrx_eco1,max_delays_ns,6
unbrx_eco1,multicycles,3
unbrx_eco1,period_ns,12
unbrx_eco1,power_mw,87.9915
unbrx_eco1,setup_slack_ns,0.792864
unbrx_eco1,synth_cells,40978
unbrx_eco1,timed_endpoints,102646
unbrx_eco1,wire_length_um,3.44446e+06
unbrx_fast,bench_hypotheses_per_read,1
unbrx_fast,bench_new_detections,32
unbrx_fast,bench_symbol_cycles,615296
unbrx_fast,bench_symbol_end_ns,7.32785e+06
unbrx_fast,bench_symbol_start_ns,1.17454e+06
unbrx_fast,bench_tracked_bursts,64
unbrx_fast,cell_area_um2,740246
unbrx_fast,cell_power_mw,58.5068
unbrx_fast,core_area_um2,6.55255e+06
unbrx_fast,detection_margin,0
unbrx_fast,die_area_um2,6.66799e+06
unbrx_fast,excepted_endpoints,800
unbrx_fast,exceptions,25
unbrx_fast,hold_slack_ns,0.071102
unbrx_fast,max_delays_ns,6
unbrx_fast,multicycles,3
unbrx_fast,period_ns,10
unbrx_fast,power_mw,97.5791
unbrx_fast,setup_slack_ns,0.17786
unbrx_fast,synth_cells,42474
unbrx_fast,timed_endpoints,102748
unbrx_fast,wire_length_um,3.49436e+06
