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
