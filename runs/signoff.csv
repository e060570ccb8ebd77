name,figure,value
acs,bench_cycles,14046
acs,bench_dispatch_per_kcycle,1000
acs,bench_hit_latency_cycles,9
acs,bench_steady_end_ns,6940.2
acs,bench_steady_start_ns,5529
acs,bench_two_beat_dispatch_per_kcycle,500
acs,bench_workload_bubbles,0
acs,cell_area_um2,5838.42
acs,core_area_um2,160749
acs,die_area_um2,162503
acs,excepted_endpoints,1288
acs,exceptions,14
acs,hold_slack_ns,0.000393
acs,max_delays_ns,1.176
acs,period_ns,1.176
acs,power_mw,203.739
acs,setup_slack_ns,0.021696
acs,synth_cells,18747
acs,timed_endpoints,33694
acs,wire_length_um,1.21765e+06
acs_bank,bench_cycles,14395
acs_bank,bench_dispatch_per_kcycle,1000
acs_bank,bench_hit_latency_cycles,9
acs_bank,bench_steady_end_ns,6908.4
acs_bank,bench_steady_start_ns,5497.2
acs_bank,bench_two_beat_dispatch_per_kcycle,499
acs_bank,bench_workload_bubbles,0
acs_bank,cell_area_um2,6183.41
acs_bank,core_area_um2,17604.7
acs_bank,die_area_um2,18243.4
acs_bank,excepted_endpoints,10168
acs_bank,exceptions,13
acs_bank,hold_slack_ns,0.003818
acs_bank,max_delays_ns,1.176
acs_bank,period_ns,1.176
acs_bank,power_mw,41.3611
acs_bank,setup_slack_ns,0.016315
acs_bank,synth_cells,31726
acs_bank,timed_endpoints,48428
acs_bank,wire_length_um,437757
acs_bank_eco,bench_cycles,14046
acs_bank_eco,bench_dispatch_per_kcycle,1000
acs_bank_eco,bench_hit_latency_cycles,9
acs_bank_eco,bench_steady_end_ns,6940.2
acs_bank_eco,bench_steady_start_ns,5529
acs_bank_eco,bench_two_beat_dispatch_per_kcycle,500
acs_bank_eco,bench_workload_bubbles,0
acs_bank_eco,cell_area_um2,6239.28
acs_bank_eco,core_area_um2,17514.2
acs_bank_eco,die_area_um2,18152
acs_bank_eco,eco_cells_changed,32
acs_bank_eco,excepted_endpoints,1120
acs_bank_eco,exceptions,14
acs_bank_eco,hold_slack_ns,0.003791
acs_bank_eco,max_delays_ns,1.176
acs_bank_eco,period_ns,1.176
acs_bank_eco,power_mw,41.4644
acs_bank_eco,setup_slack_ns,0.013857
acs_bank_eco,synth_cells,31740
acs_bank_eco,timed_endpoints,39362
acs_bank_eco,wire_length_um,438575
acs_order,bench_cycles,14395
acs_order,bench_dispatch_per_kcycle,1000
acs_order,bench_hit_latency_cycles,9
acs_order,bench_steady_end_ns,6908.4
acs_order,bench_steady_start_ns,5497.2
acs_order,bench_two_beat_dispatch_per_kcycle,499
acs_order,bench_workload_bubbles,0
acs_order,cell_area_um2,3614.27
acs_order,core_area_um2,9549.08
acs_order,die_area_um2,10104.8
acs_order,excepted_endpoints,6011
acs_order,exceptions,13
acs_order,hold_slack_ns,0.000696
acs_order,max_delays_ns,1.176
acs_order,period_ns,1.176
acs_order,power_mw,23.063
acs_order,setup_slack_ns,0.003919
acs_order,synth_cells,22501
acs_order,timed_endpoints,24675
acs_order,wire_length_um,174535
acs_order_eco,bench_cycles,14097
acs_order_eco,bench_dispatch_per_kcycle,1000
acs_order_eco,bench_hit_latency_cycles,9
acs_order_eco,bench_steady_end_ns,6940.2
acs_order_eco,bench_steady_start_ns,5529
acs_order_eco,bench_two_beat_dispatch_per_kcycle,500
acs_order_eco,bench_workload_bubbles,0
acs_order_eco,cell_area_um2,3608.89
acs_order_eco,core_area_um2,9458.57
acs_order_eco,die_area_um2,10013.3
acs_order_eco,eco_cells_changed,280
acs_order_eco,excepted_endpoints,1192
acs_order_eco,exceptions,14
acs_order_eco,hold_slack_ns,0.002428
acs_order_eco,max_delays_ns,1.176
acs_order_eco,period_ns,1.176
acs_order_eco,power_mw,23.1216
acs_order_eco,setup_slack_ns,0.008744
acs_order_eco,synth_cells,22374
acs_order_eco,timed_endpoints,19936
acs_order_eco,wire_length_um,175631
