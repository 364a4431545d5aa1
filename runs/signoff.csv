name,figure,value
rxbf,bench_cycles,143077
rxbf,bench_full_end_ns,1.10891e+06
rxbf,bench_full_start_ns,310543
rxbf,bench_idle_end_ns,1.17285e+06
rxbf,bench_idle_start_ns,1.12377e+06
rxbf,bench_pulse_cycles,15968
rxbf,bench_replay_cycles,8192
rxbf,cell_area_um2,671702
rxbf,core_area_um2,9.34403e+06
rxbf,die_area_um2,9.43838e+06
rxbf,excepted_endpoints,2196
rxbf,exceptions,25
rxbf,hold_slack_ns,0.000901
rxbf,max_delays_ns,14
rxbf,period_ns,8.333
rxbf,power_mw,53.1781
rxbf,setup_slack_ns,0.863819
rxbf,synth_cells,22787
rxbf,timed_endpoints,31887
rxbf,wire_length_um,2.81609e+06
rxbf_quad,cell_area_um2,512969
rxbf_quad,core_area_um2,1.75347e+06
rxbf_quad,die_area_um2,1.79475e+06
rxbf_quad,excepted_endpoints,996
rxbf_quad,exceptions,20
rxbf_quad,hold_slack_ns,0.05652
rxbf_quad,max_delays_ns,10
rxbf_quad,period_ns,8.333
rxbf_quad,power_mw,8.27998
rxbf_quad,setup_slack_ns,0.849994
rxbf_quad,synth_cells,23268
rxbf_quad,timed_endpoints,19817
rxbf_quad,wire_length_um,1.30729e+06
rxbf_saturation,bench_cycles,143077
rxbf_saturation,bench_full_end_ns,1.10891e+06
rxbf_saturation,bench_full_start_ns,310543
rxbf_saturation,bench_idle_end_ns,1.17285e+06
rxbf_saturation,bench_idle_start_ns,1.12375e+06
rxbf_saturation,bench_pulse_cycles,15968
rxbf_saturation,bench_replay_cycles,8192
rxbf_saturation,cell_area_um2,667549
rxbf_saturation,core_area_um2,9.34403e+06
rxbf_saturation,die_area_um2,9.43838e+06
rxbf_saturation,excepted_endpoints,2186
rxbf_saturation,exceptions,25
rxbf_saturation,hold_slack_ns,0.01445
rxbf_saturation,max_delays_ns,14
rxbf_saturation,period_ns,8.333
rxbf_saturation,power_mw,55.9072
rxbf_saturation,setup_slack_ns,0.120446
rxbf_saturation,synth_cells,22866
rxbf_saturation,timed_endpoints,31738
rxbf_saturation,wire_length_um,2.89218e+06
