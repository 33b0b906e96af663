name,figure,value
sagunto_tsc,bench_cycles,4111
sagunto_tsc,bench_latency_cycles,20
sagunto_tsc,bench_samples_per_cycle,8
sagunto_tsc,cell_area_um2,3260.82
sagunto_tsc,core_area_um2,75293.5
sagunto_tsc,die_area_um2,76701.2
sagunto_tsc,excepted_endpoints,16
sagunto_tsc,exceptions,8
sagunto_tsc,hold_slack_ns,0.009482
sagunto_tsc,max_delays_ns,1
sagunto_tsc,period_ns,1
sagunto_tsc,power_mw,97.492
sagunto_tsc,setup_slack_ns,0.023962
sagunto_tsc,synth_cells,10815
sagunto_tsc,timed_endpoints,13922
sagunto_tsc,wire_length_um,450851
sagunto_tsc_1100,bench_cycles,4111
sagunto_tsc_1100,bench_latency_cycles,20
sagunto_tsc_1100,bench_samples_per_cycle,8
sagunto_tsc_1100,cell_area_um2,3309.46
sagunto_tsc_1100,core_area_um2,75293.5
sagunto_tsc_1100,die_area_um2,76701.2
sagunto_tsc_1100,excepted_endpoints,46
sagunto_tsc_1100,exceptions,11
sagunto_tsc_1100,hold_slack_ns,0.01294
sagunto_tsc_1100,max_delays_ns,0.909
sagunto_tsc_1100,multicycles,2
sagunto_tsc_1100,period_ns,0.909
sagunto_tsc_1100,power_mw,108.1
sagunto_tsc_1100,setup_slack_ns,0.013946
sagunto_tsc_1100,synth_cells,11348
sagunto_tsc_1100,timed_endpoints,13894
sagunto_tsc_1100,wire_length_um,456833
sagunto_tsc_eco1,bench_cycles,4111
sagunto_tsc_eco1,bench_latency_cycles,20
sagunto_tsc_eco1,bench_samples_per_cycle,8
sagunto_tsc_eco1,cell_area_um2,3266.88
sagunto_tsc_eco1,core_area_um2,75293.5
sagunto_tsc_eco1,die_area_um2,76701.2
sagunto_tsc_eco1,excepted_endpoints,16
sagunto_tsc_eco1,exceptions,8
sagunto_tsc_eco1,hold_slack_ns,0.009486
sagunto_tsc_eco1,max_delays_ns,1
sagunto_tsc_eco1,period_ns,1
sagunto_tsc_eco1,power_mw,97.4968
sagunto_tsc_eco1,setup_slack_ns,0.023959
sagunto_tsc_eco1,synth_cells,10896
sagunto_tsc_eco1,timed_endpoints,13930
sagunto_tsc_eco1,wire_length_um,452361
sagunto_tsc_eco2,bench_cycles,4111
sagunto_tsc_eco2,bench_latency_cycles,20
sagunto_tsc_eco2,bench_samples_per_cycle,8
sagunto_tsc_eco2,cell_area_um2,3268.31
sagunto_tsc_eco2,core_area_um2,75293.5
sagunto_tsc_eco2,die_area_um2,76701.2
sagunto_tsc_eco2,excepted_endpoints,26
sagunto_tsc_eco2,exceptions,10
sagunto_tsc_eco2,hold_slack_ns,0.009482
sagunto_tsc_eco2,max_delays_ns,1
sagunto_tsc_eco2,multicycles,2
sagunto_tsc_eco2,period_ns,1
sagunto_tsc_eco2,power_mw,97.4993
sagunto_tsc_eco2,setup_slack_ns,0.023947
sagunto_tsc_eco2,synth_cells,10984
sagunto_tsc_eco2,timed_endpoints,13930
sagunto_tsc_eco2,wire_length_um,452628
tsc_lane,bench_cycles,4111
tsc_lane,bench_latency_cycles,20
tsc_lane,bench_samples_per_cycle,8
tsc_lane,cell_area_um2,4626.2
tsc_lane,core_area_um2,7638.17
tsc_lane,die_area_um2,8049.99
tsc_lane,excepted_endpoints,82
tsc_lane,exceptions,8
tsc_lane,hold_slack_ns,0.016067
tsc_lane,max_delays_ns,1
tsc_lane,period_ns,1
tsc_lane,power_mw,11.5551
tsc_lane,setup_slack_ns,0.048912
tsc_lane,synth_cells,28488
tsc_lane,timed_endpoints,15666
tsc_lane,wire_length_um,206385
tsc_lane_1100,bench_cycles,4111
tsc_lane_1100,bench_latency_cycles,20
tsc_lane_1100,bench_samples_per_cycle,8
tsc_lane_1100,cell_area_um2,4664.52
tsc_lane_1100,core_area_um2,7638.17
tsc_lane_1100,die_area_um2,8049.99
tsc_lane_1100,excepted_endpoints,86
tsc_lane_1100,exceptions,9
tsc_lane_1100,hold_slack_ns,0.01439
tsc_lane_1100,max_delays_ns,0.909
tsc_lane_1100,period_ns,0.909
tsc_lane_1100,power_mw,13.2043
tsc_lane_1100,setup_slack_ns,0.048272
tsc_lane_1100,synth_cells,28300
tsc_lane_1100,timed_endpoints,15662
tsc_lane_1100,wire_length_um,206840
tsc_lane_eco2,bench_cycles,4111
tsc_lane_eco2,bench_latency_cycles,20
tsc_lane_eco2,bench_samples_per_cycle,8
tsc_lane_eco2,cell_area_um2,4625.94
tsc_lane_eco2,core_area_um2,7638.17
tsc_lane_eco2,die_area_um2,8049.99
tsc_lane_eco2,excepted_endpoints,82
tsc_lane_eco2,exceptions,8
tsc_lane_eco2,hold_slack_ns,0.016067
tsc_lane_eco2,max_delays_ns,1
tsc_lane_eco2,period_ns,1
tsc_lane_eco2,power_mw,11.5552
tsc_lane_eco2,setup_slack_ns,0.048912
tsc_lane_eco2,synth_cells,28300
tsc_lane_eco2,timed_endpoints,15666
tsc_lane_eco2,wire_length_um,206384
