name,figure,value
chakwal,bench_tag_latency_cycles,17.15
chakwal,bench_throughput_mbps,800
chakwal,bench_traffic_end_ns,1.9912e+06
chakwal,bench_traffic_start_ns,25118.3
chakwal,cell_area_um2,602299
chakwal,core_area_um2,3.86413e+06
chakwal,die_area_um2,7.33056e+06
chakwal,excepted_endpoints,12562
chakwal,exceptions,11
chakwal,hold_slack_ns,0.108303
chakwal,max_delays_ns,48.695
chakwal,period_ns,8.695
chakwal,power_mw,56.3195
chakwal,setup_slack_ns,0
chakwal,synth_cells,20922
chakwal,timed_endpoints,44297
chakwal,wire_length_um,2.38633e+06
chakwal-eco,bench_tag_latency_cycles,18.3
chakwal-eco,bench_throughput_mbps,800
chakwal-eco,bench_traffic_end_ns,1.9912e+06
chakwal-eco,bench_traffic_start_ns,25118.3
chakwal-eco,cell_area_um2,598035
chakwal-eco,core_area_um2,3.86413e+06
chakwal-eco,die_area_um2,7.33056e+06
chakwal-eco,excepted_endpoints,12616
chakwal-eco,exceptions,11
chakwal-eco,hold_slack_ns,0.113895
chakwal-eco,max_delays_ns,48.695
chakwal-eco,period_ns,8.695
chakwal-eco,power_mw,56.2094
chakwal-eco,setup_slack_ns,0
chakwal-eco,synth_cells,20639
chakwal-eco,timed_endpoints,43811
chakwal-eco,wire_length_um,2.44159e+06
chakwal6,bench_tag_latency_cycles,17.14
chakwal6,bench_throughput_mbps,800
chakwal6,bench_traffic_end_ns,1.9912e+06
chakwal6,bench_traffic_start_ns,25118.3
chakwal6,cell_area_um2,537950
chakwal6,core_area_um2,2.74228e+06
chakwal6,die_area_um2,5.89632e+06
chakwal6,excepted_endpoints,11208
chakwal6,exceptions,11
chakwal6,hold_slack_ns,0.1172
chakwal6,max_delays_ns,48.695
chakwal6,period_ns,8.695
chakwal6,power_mw,56.0992
chakwal6,setup_slack_ns,0
chakwal6,synth_cells,18798
chakwal6,timed_endpoints,38514
chakwal6,wire_length_um,1.95665e+06
chakwal6_fast,bench_tag_latency_cycles,17.43
chakwal6_fast,bench_throughput_mbps,800
chakwal6_fast,bench_traffic_end_ns,1.9912e+06
chakwal6_fast,bench_traffic_start_ns,25118.3
chakwal6_fast,cell_area_um2,537950
chakwal6_fast,core_area_um2,2.74228e+06
chakwal6_fast,die_area_um2,5.89632e+06
chakwal6_fast,excepted_endpoints,11208
chakwal6_fast,exceptions,11
chakwal6_fast,hold_slack_ns,0.1172
chakwal6_fast,max_delays_ns,46.956
chakwal6_fast,period_ns,6.956
chakwal6_fast,power_mw,64.699
chakwal6_fast,setup_slack_ns,0
chakwal6_fast,synth_cells,18798
chakwal6_fast,timed_endpoints,38514
chakwal6_fast,wire_length_um,1.95665e+06
chakwal8d,bench_tag_latency_cycles,17.14
chakwal8d,bench_throughput_mbps,800
chakwal8d,bench_traffic_end_ns,1.9912e+06
chakwal8d,bench_traffic_start_ns,25118.3
chakwal8d,cell_area_um2,615782
chakwal8d,core_area_um2,5.30757e+06
chakwal8d,die_area_um2,9.17648e+06
chakwal8d,excepted_endpoints,12664
chakwal8d,exceptions,11
chakwal8d,hold_slack_ns,0.108222
chakwal8d,max_delays_ns,48.695
chakwal8d,period_ns,8.695
chakwal8d,power_mw,56.7981
chakwal8d,setup_slack_ns,0
chakwal8d,synth_cells,21260
chakwal8d,timed_endpoints,43924
chakwal8d,wire_length_um,2.56551e+06
chakwal8d_fast,bench_tag_latency_cycles,17.43
chakwal8d_fast,bench_throughput_mbps,800
chakwal8d_fast,bench_traffic_end_ns,1.9912e+06
chakwal8d_fast,bench_traffic_start_ns,25118.3
chakwal8d_fast,cell_area_um2,615782
chakwal8d_fast,core_area_um2,5.30757e+06
chakwal8d_fast,die_area_um2,9.17648e+06
chakwal8d_fast,excepted_endpoints,12664
chakwal8d_fast,exceptions,11
chakwal8d_fast,hold_slack_ns,0.108222
chakwal8d_fast,max_delays_ns,46.956
chakwal8d_fast,period_ns,6.956
chakwal8d_fast,power_mw,65.5045
chakwal8d_fast,setup_slack_ns,0
chakwal8d_fast,synth_cells,21260
chakwal8d_fast,timed_endpoints,43924
chakwal8d_fast,wire_length_um,2.56551e+06
chakwal_fast,bench_tag_latency_cycles,17.43
chakwal_fast,bench_throughput_mbps,800
chakwal_fast,bench_traffic_end_ns,1.9912e+06
chakwal_fast,bench_traffic_start_ns,25118.3
chakwal_fast,cell_area_um2,602299
chakwal_fast,core_area_um2,3.86413e+06
chakwal_fast,die_area_um2,7.33056e+06
chakwal_fast,excepted_endpoints,12562
chakwal_fast,exceptions,11
chakwal_fast,hold_slack_ns,0.108303
chakwal_fast,max_delays_ns,46.956
chakwal_fast,period_ns,6.956
chakwal_fast,power_mw,64.9519
chakwal_fast,setup_slack_ns,0
chakwal_fast,synth_cells,20922
chakwal_fast,timed_endpoints,44297
chakwal_fast,wire_length_um,2.38633e+06
