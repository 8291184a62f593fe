name,figure,value
ack_slice,bench_arrivals_per_cycle,1
ack_slice,cell_area_um2,2124.9
ack_slice,core_area_um2,12070.5
ack_slice,die_area_um2,12573.2
ack_slice,excepted_endpoints,12
ack_slice,exceptions,4
ack_slice,hold_slack_ns,0.008947
ack_slice,max_delays_ns,1.176
ack_slice,period_ns,1.176
ack_slice,power_mw,96.7623
ack_slice,setup_slack_ns,0.062252
ack_slice,synth_cells,11045
ack_slice,timed_endpoints,24978
ack_slice,wire_length_um,220727
