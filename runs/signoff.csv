name,figure,value
ack_slice,bench_arrivals_per_cycle,1
ack_slice,cell_area_um2,2104.8
ack_slice,core_area_um2,12070.5
ack_slice,die_area_um2,12573.2
ack_slice,excepted_endpoints,12
ack_slice,exceptions,4
ack_slice,hold_slack_ns,0.009379
ack_slice,max_delays_ns,1.176
ack_slice,period_ns,1.176
ack_slice,power_mw,96.5857
ack_slice,setup_slack_ns,0.0481
ack_slice,synth_cells,11228
ack_slice,timed_endpoints,24926
ack_slice,wire_length_um,212758
ack_slice_eco,bench_arrivals_per_cycle,1
ack_slice_eco,cell_area_um2,2057.25
ack_slice_eco,core_area_um2,12070.5
ack_slice_eco,die_area_um2,12573.2
ack_slice_eco,excepted_endpoints,12
ack_slice_eco,exceptions,4
ack_slice_eco,hold_slack_ns,0.009223
ack_slice_eco,max_delays_ns,1.176
ack_slice_eco,period_ns,1.176
ack_slice_eco,power_mw,96.6757
ack_slice_eco,setup_slack_ns,0.056975
ack_slice_eco,synth_cells,11050
ack_slice_eco,timed_endpoints,24978
ack_slice_eco,wire_length_um,206286
beccles_ack,bench_ack_latency_cycles,10
beccles_ack,bench_arrivals_per_cycle,1
beccles_ack,bench_frame_interval_cycles,2
beccles_ack,bench_mbist_cycles,20518
beccles_ack,cell_area_um2,5011.38
beccles_ack,core_area_um2,135135
beccles_ack,die_area_um2,136728
beccles_ack,excepted_endpoints,1000
beccles_ack,exceptions,7
beccles_ack,hold_slack_ns,0.015843
beccles_ack,max_delays_ns,13.176
beccles_ack,period_ns,1.176
beccles_ack,power_mw,104.833
beccles_ack,setup_slack_ns,0.036955
beccles_ack,synth_cells,22557
beccles_ack,timed_endpoints,60960
beccles_ack,wire_length_um,446783
beccles_ack_eco,bench_ack_latency_cycles,10
beccles_ack_eco,bench_arrivals_per_cycle,1
beccles_ack_eco,bench_frame_interval_cycles,2
beccles_ack_eco,bench_mbist_cycles,20518
beccles_ack_eco,cell_area_um2,5024.12
beccles_ack_eco,core_area_um2,135135
beccles_ack_eco,die_area_um2,136728
beccles_ack_eco,excepted_endpoints,1000
beccles_ack_eco,exceptions,7
beccles_ack_eco,hold_slack_ns,0.015843
beccles_ack_eco,max_delays_ns,13.176
beccles_ack_eco,period_ns,1.176
beccles_ack_eco,power_mw,104.876
beccles_ack_eco,setup_slack_ns,0.031474
beccles_ack_eco,synth_cells,22615
beccles_ack_eco,timed_endpoints,60960
beccles_ack_eco,wire_length_um,449381
