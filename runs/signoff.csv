name,figure,value
ctu,bench_busy_end_ns,71376
ctu,bench_busy_start_ns,3504
ctu,bench_latency_cycles,296
ctu,bench_mbist_cycles,5132
ctu,bench_sweep_cycles,22602
ctu,bench_update_cycles,248
ctu,cell_area_um2,10633.7
ctu,core_area_um2,70570.3
ctu,die_area_um2,71734.5
ctu,excepted_endpoints,8
ctu,exceptions,11
ctu,hold_slack_ns,0.014895
ctu,max_delays_ns,1
ctu,period_ns,1
ctu,power_mw,178.209
ctu,setup_slack_ns,0.036082
ctu,synth_cells,54763
ctu,timed_endpoints,84776
ctu,wire_length_um,1.0787e+06
ctu_1g1,bench_busy_end_ns,64952
ctu_1g1,bench_busy_start_ns,3189
ctu_1g1,bench_latency_cycles,296
ctu_1g1,bench_mbist_cycles,5132
ctu_1g1,bench_sweep_cycles,22602
ctu_1g1,bench_update_cycles,248
ctu_1g1,cell_area_um2,10756.1
ctu_1g1,core_area_um2,70570.3
ctu_1g1,die_area_um2,71734.5
ctu_1g1,excepted_endpoints,8
ctu_1g1,exceptions,11
ctu_1g1,hold_slack_ns,0.012353
ctu_1g1,max_delays_ns,1
ctu_1g1,period_ns,0.909
ctu_1g1,power_mw,195.708
ctu_1g1,setup_slack_ns,0.043064
ctu_1g1,synth_cells,57422
ctu_1g1,timed_endpoints,84662
ctu_1g1,wire_length_um,1.08234e+06
ctu_1g1_lp,bench_busy_end_ns,64952
ctu_1g1_lp,bench_busy_start_ns,3189
ctu_1g1_lp,bench_latency_cycles,296
ctu_1g1_lp,bench_mbist_cycles,5132
ctu_1g1_lp,bench_sweep_cycles,22602
ctu_1g1_lp,bench_update_cycles,248
ctu_1g1_lp,cell_area_um2,10935.7
ctu_1g1_lp,core_area_um2,70570.3
ctu_1g1_lp,die_area_um2,71734.5
ctu_1g1_lp,excepted_endpoints,8
ctu_1g1_lp,exceptions,11
ctu_1g1_lp,hold_slack_ns,0.010923
ctu_1g1_lp,max_delays_ns,1
ctu_1g1_lp,period_ns,0.909
ctu_1g1_lp,power_mw,138.953
ctu_1g1_lp,setup_slack_ns,0.045977
ctu_1g1_lp,synth_cells,57110
ctu_1g1_lp,timed_endpoints,84770
ctu_1g1_lp,wire_length_um,1.08139e+06
ctu_1g1_lp_order,bench_busy_end_ns,64952
ctu_1g1_lp_order,bench_busy_start_ns,3189
ctu_1g1_lp_order,bench_latency_cycles,296
ctu_1g1_lp_order,bench_mbist_cycles,5132
ctu_1g1_lp_order,bench_sweep_cycles,22602
ctu_1g1_lp_order,bench_update_cycles,248
ctu_1g1_lp_order,cell_area_um2,10935.7
ctu_1g1_lp_order,core_area_um2,70570.3
ctu_1g1_lp_order,die_area_um2,71734.5
ctu_1g1_lp_order,excepted_endpoints,8
ctu_1g1_lp_order,exceptions,11
ctu_1g1_lp_order,hold_slack_ns,0.010923
ctu_1g1_lp_order,max_delays_ns,1
ctu_1g1_lp_order,period_ns,0.909
ctu_1g1_lp_order,power_mw,138.953
ctu_1g1_lp_order,setup_slack_ns,0.045977
ctu_1g1_lp_order,synth_cells,57517
ctu_1g1_lp_order,timed_endpoints,84770
ctu_1g1_lp_order,wire_length_um,1.08147e+06
ctu_1g1_status,bench_busy_end_ns,64952
ctu_1g1_status,bench_busy_start_ns,3189
ctu_1g1_status,bench_latency_cycles,296
ctu_1g1_status,bench_mbist_cycles,5132
ctu_1g1_status,bench_sweep_cycles,22602
ctu_1g1_status,bench_update_cycles,248
ctu_1g1_status,cell_area_um2,10756.1
ctu_1g1_status,core_area_um2,70570.3
ctu_1g1_status,die_area_um2,71734.5
ctu_1g1_status,excepted_endpoints,8
ctu_1g1_status,exceptions,11
ctu_1g1_status,hold_slack_ns,0.012353
ctu_1g1_status,max_delays_ns,1
ctu_1g1_status,period_ns,0.909
ctu_1g1_status,power_mw,195.708
ctu_1g1_status,setup_slack_ns,0.04293
ctu_1g1_status,synth_cells,57168
ctu_1g1_status,timed_endpoints,84662
ctu_1g1_status,wire_length_um,1.08277e+06
ctu_compact,bench_busy_end_ns,71376
ctu_compact,bench_busy_start_ns,3504
ctu_compact,bench_latency_cycles,296
ctu_compact,bench_mbist_cycles,5132
ctu_compact,bench_sweep_cycles,22602
ctu_compact,bench_update_cycles,248
ctu_compact,cell_area_um2,10504.2
ctu_compact,core_area_um2,62831.6
ctu_compact,die_area_um2,63930.4
ctu_compact,excepted_endpoints,8
ctu_compact,exceptions,11
ctu_compact,hold_slack_ns,0.008294
ctu_compact,max_delays_ns,1
ctu_compact,period_ns,1
ctu_compact,power_mw,125.84
ctu_compact,setup_slack_ns,0.036676
ctu_compact,synth_cells,54903
ctu_compact,timed_endpoints,84742
ctu_compact,wire_length_um,1.07987e+06
ctu_compact_order,bench_busy_end_ns,71376
ctu_compact_order,bench_busy_start_ns,3504
ctu_compact_order,bench_latency_cycles,296
ctu_compact_order,bench_mbist_cycles,5132
ctu_compact_order,bench_sweep_cycles,22602
ctu_compact_order,bench_update_cycles,248
ctu_compact_order,cell_area_um2,10504.2
ctu_compact_order,core_area_um2,62831.6
ctu_compact_order,die_area_um2,63930.4
ctu_compact_order,excepted_endpoints,8
ctu_compact_order,exceptions,11
ctu_compact_order,hold_slack_ns,0.008294
ctu_compact_order,max_delays_ns,1
ctu_compact_order,period_ns,1
ctu_compact_order,power_mw,125.84
ctu_compact_order,setup_slack_ns,0.036676
ctu_compact_order,synth_cells,55085
ctu_compact_order,timed_endpoints,84742
ctu_compact_order,wire_length_um,1.0799e+06
ctu_eco,bench_busy_end_ns,71376
ctu_eco,bench_busy_start_ns,3504
ctu_eco,bench_latency_cycles,296
ctu_eco,bench_mbist_cycles,5132
ctu_eco,bench_sweep_cycles,22602
ctu_eco,bench_update_cycles,248
ctu_eco,cell_area_um2,10633.7
ctu_eco,core_area_um2,70570.3
ctu_eco,die_area_um2,71734.5
ctu_eco,excepted_endpoints,8
ctu_eco,exceptions,11
ctu_eco,hold_slack_ns,0.014895
ctu_eco,max_delays_ns,1
ctu_eco,period_ns,1
ctu_eco,power_mw,178.209
ctu_eco,setup_slack_ns,0.036082
ctu_eco,synth_cells,54688
ctu_eco,timed_endpoints,84776
ctu_eco,wire_length_um,1.0787e+06
ctu_lp,bench_busy_end_ns,71376
ctu_lp,bench_busy_start_ns,3504
ctu_lp,bench_latency_cycles,296
ctu_lp,bench_mbist_cycles,5132
ctu_lp,bench_sweep_cycles,22602
ctu_lp,bench_update_cycles,248
ctu_lp,cell_area_um2,10560.6
ctu_lp,core_area_um2,70570.3
ctu_lp,die_area_um2,71734.5
ctu_lp,excepted_endpoints,8
ctu_lp,exceptions,11
ctu_lp,hold_slack_ns,0.014187
ctu_lp,max_delays_ns,1
ctu_lp,period_ns,1
ctu_lp,power_mw,125.544
ctu_lp,setup_slack_ns,0.042541
ctu_lp,synth_cells,54903
ctu_lp,timed_endpoints,84888
ctu_lp,wire_length_um,1.06221e+06
ctu_lp_order,bench_busy_end_ns,71376
ctu_lp_order,bench_busy_start_ns,3504
ctu_lp_order,bench_latency_cycles,296
ctu_lp_order,bench_mbist_cycles,5132
ctu_lp_order,bench_sweep_cycles,22602
ctu_lp_order,bench_update_cycles,248
ctu_lp_order,cell_area_um2,10560.6
ctu_lp_order,core_area_um2,70570.3
ctu_lp_order,die_area_um2,71734.5
ctu_lp_order,excepted_endpoints,8
ctu_lp_order,exceptions,11
ctu_lp_order,hold_slack_ns,0.014187
ctu_lp_order,max_delays_ns,1
ctu_lp_order,period_ns,1
ctu_lp_order,power_mw,125.544
ctu_lp_order,setup_slack_ns,0.042541
ctu_lp_order,synth_cells,55085
ctu_lp_order,timed_endpoints,84888
ctu_lp_order,wire_length_um,1.06226e+06
ctu_status,bench_busy_end_ns,71376
ctu_status,bench_busy_start_ns,3504
ctu_status,bench_latency_cycles,296
ctu_status,bench_mbist_cycles,5132
ctu_status,bench_sweep_cycles,22602
ctu_status,bench_update_cycles,248
ctu_status,cell_area_um2,10634.2
ctu_status,core_area_um2,70570.3
ctu_status,die_area_um2,71734.5
ctu_status,excepted_endpoints,8
ctu_status,exceptions,11
ctu_status,hold_slack_ns,0.014895
ctu_status,max_delays_ns,1
ctu_status,period_ns,1
ctu_status,power_mw,178.209
ctu_status,setup_slack_ns,0.03608
ctu_status,synth_cells,54562
ctu_status,timed_endpoints,84776
ctu_status,wire_length_um,1.07907e+06
