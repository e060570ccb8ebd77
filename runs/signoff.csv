name,figure,value
acs,bench_cycles,14395
acs,bench_dispatch_per_kcycle,1000
acs,bench_hit_latency_cycles,9
acs,bench_steady_end_ns,6908.4
acs,bench_steady_start_ns,5497.2
acs,bench_two_beat_dispatch_per_kcycle,500
acs,bench_workload_bubbles,0
acs,cell_area_um2,5955.73
acs,core_area_um2,162503
acs,die_area_um2,164266
acs,excepted_endpoints,11101
acs,exceptions,13
acs,hold_slack_ns,-0.016127
acs,max_delays_ns,1.176
acs,period_ns,1.176
acs,power_mw,203.63
acs,setup_slack_ns,0.00651
acs,synth_cells,18978
acs,timed_endpoints,40085
acs,wire_length_um,1.22904e+06
acs_bank,bench_cycles,14395
acs_bank,bench_dispatch_per_kcycle,1000
acs_bank,bench_hit_latency_cycles,9
acs_bank,bench_steady_end_ns,6908.4
acs_bank,bench_steady_start_ns,5497.2
acs_bank,bench_two_beat_dispatch_per_kcycle,500
acs_bank,bench_workload_bubbles,0
acs_bank,cell_area_um2,6217.74
acs_bank,core_area_um2,17604.7
acs_bank,die_area_um2,18243.4
acs_bank,excepted_endpoints,10168
acs_bank,exceptions,13
acs_bank,hold_slack_ns,0.003903
acs_bank,max_delays_ns,1.176
acs_bank,period_ns,1.176
acs_bank,power_mw,41.3546
acs_bank,setup_slack_ns,0.011443
acs_bank,synth_cells,31504
acs_bank,timed_endpoints,48428
acs_bank,wire_length_um,443781
acs_bank_eco,bench_cycles,14395
acs_bank_eco,bench_dispatch_per_kcycle,1000
acs_bank_eco,bench_hit_latency_cycles,9
acs_bank_eco,bench_steady_end_ns,6908.4
acs_bank_eco,bench_steady_start_ns,5497.2
acs_bank_eco,bench_two_beat_dispatch_per_kcycle,500
acs_bank_eco,bench_workload_bubbles,0
acs_bank_eco,cell_area_um2,6236.29
acs_bank_eco,core_area_um2,17604.7
acs_bank_eco,die_area_um2,18243.4
acs_bank_eco,eco_cells_changed,221
acs_bank_eco,excepted_endpoints,10168
acs_bank_eco,exceptions,13
acs_bank_eco,hold_slack_ns,0.003809
acs_bank_eco,max_delays_ns,1.176
acs_bank_eco,period_ns,1.176
acs_bank_eco,power_mw,41.3874
acs_bank_eco,setup_slack_ns,0.006224
acs_bank_eco,synth_cells,31764
acs_bank_eco,timed_endpoints,48434
acs_bank_eco,wire_length_um,445956
acs_order,bench_cycles,14395
acs_order,bench_dispatch_per_kcycle,1000
acs_order,bench_hit_latency_cycles,9
acs_order,bench_steady_end_ns,6908.4
acs_order,bench_steady_start_ns,5497.2
acs_order,bench_two_beat_dispatch_per_kcycle,500
acs_order,bench_workload_bubbles,0
acs_order,cell_area_um2,3626.05
acs_order,core_area_um2,9549.08
acs_order,die_area_um2,10104.8
acs_order,excepted_endpoints,6011
acs_order,exceptions,13
acs_order,hold_slack_ns,0.003432
acs_order,max_delays_ns,1.176
acs_order,period_ns,1.176
acs_order,power_mw,23.0904
acs_order,setup_slack_ns,0.012102
acs_order,synth_cells,22571
acs_order,timed_endpoints,24675
acs_order,wire_length_um,175647
acs_order_eco,bench_cycles,14446
acs_order_eco,bench_dispatch_per_kcycle,1000
acs_order_eco,bench_hit_latency_cycles,9
acs_order_eco,bench_steady_end_ns,6908.4
acs_order_eco,bench_steady_start_ns,5497.2
acs_order_eco,bench_two_beat_dispatch_per_kcycle,500
acs_order_eco,bench_workload_bubbles,0
acs_order_eco,cell_area_um2,3650.13
acs_order_eco,core_area_um2,9549.08
acs_order_eco,die_area_um2,10104.8
acs_order_eco,eco_cells_changed,288
acs_order_eco,excepted_endpoints,6039
acs_order_eco,exceptions,13
acs_order_eco,hold_slack_ns,0.00384
acs_order_eco,max_delays_ns,1.176
acs_order_eco,period_ns,1.176
acs_order_eco,power_mw,23.1226
acs_order_eco,setup_slack_ns,0.013376
acs_order_eco,synth_cells,22533
acs_order_eco,timed_endpoints,24787
acs_order_eco,wire_length_um,183737
