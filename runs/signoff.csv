name,figure,value
hop_port,bench_cycles,6475
hop_port,bench_hop_latency_cycles,12
hop_port,bench_link_payload_gbps,1444.3
hop_port,bench_traffic_end_ns,1842
hop_port,bench_traffic_start_ns,1116
hop_port,cell_area_um2,10414.3
hop_port,core_area_um2,39920
hop_port,die_area_um2,39920
hop_port,excepted_endpoints,0
hop_port,exceptions,2
hop_port,hold_slack_ns,0.005445
hop_port,period_ns,0.709
hop_port,power_mw,397.077
hop_port,setup_slack_ns,0.010063
hop_port,synth_cells,39097
hop_port,timed_endpoints,65994
hop_port,wire_length_um,1.20902e+06
hop_port_b0,bench_cycles,6475
hop_port_b0,bench_hop_latency_cycles,12
hop_port_b0,bench_link_payload_gbps,1444.3
hop_port_b0,bench_traffic_end_ns,1842
hop_port_b0,bench_traffic_start_ns,1116
hop_port_b0,cell_area_um2,10414.3
hop_port_b0,core_area_um2,39920
hop_port_b0,die_area_um2,39920
hop_port_b0,excepted_endpoints,0
hop_port_b0,exceptions,2
hop_port_b0,hold_slack_ns,0.004776
hop_port_b0,period_ns,0.709
hop_port_b0,power_mw,397.078
hop_port_b0,setup_slack_ns,0.010065
hop_port_b0,synth_cells,39257
hop_port_b0,timed_endpoints,66006
hop_port_b0,wire_length_um,1.20946e+06
hop_retimer,bench_cycles,6475
hop_retimer,bench_hop_latency_cycles,12
hop_retimer,bench_link_payload_gbps,1444.3
hop_retimer,bench_traffic_end_ns,1842
hop_retimer,bench_traffic_start_ns,1116
hop_retimer,cell_area_um2,15423.5
hop_retimer,core_area_um2,254196
hop_retimer,die_area_um2,256497
hop_retimer,excepted_endpoints,1486
hop_retimer,exceptions,20
hop_retimer,hold_slack_ns,0.0094
hop_retimer,max_delays_ns,5.709
hop_retimer,period_ns,0.709
hop_retimer,power_mw,1704.91
hop_retimer,setup_slack_ns,0.006813
hop_retimer,synth_cells,55739
hop_retimer,timed_endpoints,88274
hop_retimer,wire_length_um,3.70533e+06
hop_retimer_b0,bench_cycles,6475
hop_retimer_b0,bench_hop_latency_cycles,12
hop_retimer_b0,bench_link_payload_gbps,1444.3
hop_retimer_b0,bench_traffic_end_ns,1842
hop_retimer_b0,bench_traffic_start_ns,1116
hop_retimer_b0,cell_area_um2,15423.5
hop_retimer_b0,core_area_um2,254196
hop_retimer_b0,die_area_um2,256497
hop_retimer_b0,excepted_endpoints,1488
hop_retimer_b0,exceptions,20
hop_retimer_b0,hold_slack_ns,0.0094
hop_retimer_b0,max_delays_ns,5.709
hop_retimer_b0,period_ns,0.709
hop_retimer_b0,power_mw,1704.91
hop_retimer_b0,setup_slack_ns,0.007507
hop_retimer_b0,synth_cells,55703
hop_retimer_b0,timed_endpoints,88276
hop_retimer_b0,wire_length_um,3.70628e+06
