name,figure,value
ack_slice,bench_arrivals_per_cycle,1
ack_slice,cell_area_um2,2133.21
ack_slice,core_area_um2,12070.5
ack_slice,die_area_um2,12573.2
ack_slice,excepted_endpoints,12
ack_slice,exceptions,4
ack_slice,hold_slack_ns,0.009683
ack_slice,max_delays_ns,1.176
ack_slice,period_ns,1.176
ack_slice,power_mw,96.9402
ack_slice,setup_slack_ns,0.061285
ack_slice,synth_cells,11228
ack_slice,timed_endpoints,24926
ack_slice,wire_length_um,224851
beccles_ack,bench_ack_latency_cycles,10
beccles_ack,bench_arrivals_per_cycle,1
beccles_ack,bench_frame_interval_cycles,2
beccles_ack,bench_mbist_cycles,20522
beccles_ack,cell_area_um2,5154.44
beccles_ack,core_area_um2,135135
beccles_ack,die_area_um2,136728
beccles_ack,excepted_endpoints,960
beccles_ack,exceptions,7
beccles_ack,hold_slack_ns,0.014303
beccles_ack,max_delays_ns,13.176
beccles_ack,period_ns,1.176
beccles_ack,power_mw,106.119
beccles_ack,setup_slack_ns,0.042827
beccles_ack,synth_cells,23215
beccles_ack,timed_endpoints,61036
beccles_ack,wire_length_um,467091
