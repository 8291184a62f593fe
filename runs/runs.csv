run,level,stage,rtl,cells,utilization_pct,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,note
ack_slice_placement_a,ack_slice,placement,9a18285,13409,55.3,-13.9,-84.4,,,,6482,end latch RVT; scan_out misses 40% budget in func
ack_slice_placement_b,ack_slice,placement,9a18285,13202,53.8,0.0,0.0,,,,6472,SLVT end latch; test_mode held in the flow
