run,level,stage,rtl,cells,utilization_pct,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,note
ack_slice_placement_a,ack_slice,placement,9a18285,13409,55.3,-13.9,-84.4,,,,6482,end latch RVT; scan_out misses 40% budget in func
ack_slice_placement_b,ack_slice,placement,9a18285,13202,53.8,0.0,0.0,,,,6472,SLVT end latch; test_mode held in the flow
ack_slice_placement_c,ack_slice,placement,6050751,13296,53.8,0.0,0.0,,,,6478,repair closes reachable ends
ack_slice_route_a,ack_slice,gds and views,ea43816,15319,55,0.0,0.0,6.4,,2,6648,first full sign-off fails wells IR port buffers reset removal and end-latch port skew; setup +25.0
ack_slice_route_b,ack_slice,gds and views,working tree,15324,55,0.0,0.0,9.3,0,0,6643,macro straps and band fill; end-latch clock slew 63 ps at TT; setup +11.4
ack_slice_route_c,ack_slice,gds and views,db2c396,15752,55,0.0,0.0,10.2,0,0,6683,latch clock buffers and 10 ps ECO hold margin; published views; setup +39.6
beccles_ack_placement_a,beccles_ack,placement,working tree,34317,,-288.4,-6071,,,,60323,staging at the north edge; encoder e1 -143
beccles_ack_placement_b,beccles_ack,placement,working tree,34934,,-333.0,-5718,,,,60361,staging at the inner corner; encoder e1 -56
beccles_ack_placement_c,beccles_ack,placement,d5bd33a,26640,,-313.6,-5250,,,,59705,repair closes reachable ends; only scan_out misses
beccles_ack_placement_d,beccles_ack,placement,fe30db6,26018,,0.0,0,,,,59680,scan_out gated by scan_en at the south pins; shift scan_out +246
beccles_ack_route_a,beccles_ack,gds and views,ba32a5d,36528,45,0.0,0,16.0,0,0,60564,sign-off: test-mode hold -289 ps; drop 2.46%; 1650 n-wells without tap; 55 ports without buffer
beccles_ack_route_c,beccles_ack,gds and views,7b93b02,35949,45,0.0,0,-6.5,0,0,,scan chains ordered again; sign-off figures on the republished slice views; drop 1.92%
beccles_ack_route_d,beccles_ack,gds and views,working tree,36563,45,0.0,0,16.0,0,0,60592,whole sign-off: 28 passed; drop 4.64% at the slice nodes; M9 8 um breaks M9.W.5
beccles_ack_route_e,beccles_ack,gds and views,f0b8f4b,36556,45,0.0,0,16.0,0,0,60591,M8 and M9 mesh of 2 um lines; DRC clean; drop 5.51% at the slice nodes and 2.70% at the top's cells
ack_slice_clean_d85c8cb,ack_slice,whole sign-off,d85c8cb,15752,55.4,0.0,0.0,8.9,0,0,6683,make signoff in a clean clone; SIGNOFF PASS; setup +62.3 at SS
beccles_ack_clean_d85c8cb,beccles_ack,whole sign-off,d85c8cb,37811,44.9,0.0,0,15.7,0,0,60659,make signoff in a clean clone; 29 checks pass; ir open 5.51% at the slice nodes; record off the working-folder run e; setup +32.4 at SS
beccles_ack_route_f,beccles_ack,gds,94da734,37133,45,0.0,0,16.0,0,0,60620,grouped M8 and M9 lines at the bumps; drop 5.12% at the slice nodes; own cells VDD 2.65% VSS 1.44%; synthesis ran again
ack_slice_clean_efda49d,ack_slice,whole sign-off,efda49d,15752,55.4,0.0,0.0,8.9,0,0,6683,make signoff in a clean clone; SIGNOFF PASS 29 checks; setup +62.3 at SS; same layout as the clean builds of d85c8cb and 66a81be
beccles_ack_clean_efda49d,beccles_ack,whole sign-off,efda49d,37811,44.9,0.0,0,15.7,0,0,60659,make signoff in a clean clone; 30 checks pass; ir open 5.51% at 406.5 mW; flat drop at 100.5 mW 1.09% top cells 1.28% slice cells; setup +32.4 at SS
beccles_ack_scan_a9d3d13,beccles_ack,gds,a9d3d13,37811,45,0.0,0,16.0,0,0,60659,reference for the scan wiring record; hold buffers 8.4% of cell area; scan wiring 3.77% of the block counted in full; setup +32.0 at SS
beccles_ack_scan_b80fad6,beccles_ack,gds,b80fad6,32558,45,0.0,0,15.8,0,0,60349,slices 1 to 3 in series and chains ordered by clock leaf; hold buffers 3.2%; scan wiring 3.22% of the block (open); setup +38.8 at SS
beccles_ack_slice_power,beccles_ack,ir alone,a9d3d13,37811,44.9,,,,,,,each slice charged 21.49 mW at the specification's basis; top 105.4 mW; sign-off ir alone 1.23% VDD 1.12% VSS; ir-top 0.85% and 0.73%; same layout as the clean build of efda49d
ack_slice_scan_order_947d2f0,ack_slice,gds and views,947d2f0,14762,55,0.0,0.0,10.3,0,0,6615,chains ordered after the tree by the clock term of each shift link; hold buffers 740 (2.4%); scan wiring 1.70% of own wire; setup +40.2 at SS
beccles_ack_scan_order_79102a9,beccles_ack,gds,79102a9,32696,45,0.0,0,15.6,0,0,60356,on the slice views of 947d2f0; hold buffers 2759 (3.5%); scan wiring 2.71% of the block and 4.56% of own wire; setup +77.0 at SS
ack_slice_clean_a479230,ack_slice,whole sign-off,a479230,14762,54.8,0.0,0.0,9.2,0,0,,make signoff in a clean clone; SIGNOFF PASS 29 checks; setup +57.3 at SS; scan wiring 1.70%; drop 0.30% VDD 0.42% VSS
beccles_ack_clean_a479230,beccles_ack,whole sign-off,a479230,32505,,0.0,0,15.8,0,0,,make signoff in a clean clone; SIGNOFF PASS 31 checks; setup +37.0 at SS; drop 1.13% VDD 1.14% VSS on 18+18 bumps at 104.8 mW; scan wiring 2.67% of the block
ack_slice_eco_a,ack_slice,eco,90b0a24,,,-113.7,,10.3,0,0,,1.1 patch of 8 cells at the middle of their routed neighbours with one-times drive; layout session slack
ack_slice_eco_b,ack_slice,eco,90b0a24,14767,54.8,0.0,0,10.3,0,0,,1.1 patch placed together with earliest equal nets and two-times drive; setup +39.6 at SS against +40.1 before (layout session)
beccles_ack_eco_a,beccles_ack,eco,3e7d4c0,,,-92.3,,13.1,0,0,,pops as named points rebuilt from the probe: 227 cells; layout session slack
beccles_ack_eco_b,beccles_ack,eco,3e7d4c0,,,-103.9,,13.1,0,0,,immediate_ready group as points: 208 cells; new any-pending logic five levels behind the FIFO heads
beccles_ack_eco_c,beccles_ack,eco,9c010bc,,,0.0,0,13.7,0,0,,b with repair of the new cells and nets alone: 208 + 111 cells; setup +0.1 at SS
beccles_ack_eco_d,beccles_ack,eco,9c010bc,32643,,0.0,0,16.1,0,0,,"c with the repair aiming at 15 ps: 208 + 132 cells; setup +8.5 at SS in the layout session, +31.5 in sign-off"
ack_slice_eco_clean_5d300de,ack_slice,whole sign-off,5d300de,14767,54.8,0.0,0.0,9.2,0,0,,make signoff in a clean clone; ECO of 8 cells on the rebuilt 1.0 slice; SIGNOFF PASS 30 checks with frozen; setup +57.0 at SS against +57.3; 60 nets routed again
beccles_ack_eco_clean_5d300de,beccles_ack,whole sign-off,5d300de,32643,,0.0,0,15.8,0,0,,make signoff in a clean clone; ECO of 208 + 132 cells on the rebuilt 1.0 top with four ECO slices; SIGNOFF PASS 32 checks with frozen; setup +31.5 at SS against +37.0; 889 nets routed again
ack_slice_2_0_a,ack_slice,gds,452886b,15196,55.2,0.0,0.0,12.8,0,0,,test points without spares; outline frozen at 82.566 x 152.28 (350cd0b); setup +53.7 at SS in the layout session
beccles_ack_2_0_a,beccles_ack,global route,452886b,,,,,,1,,,place density 0.55: one gcell edge over capacity after repair under slices 1 and 2
beccles_ack_2_0_b,beccles_ack,global route,452886b,,,,,,1,,,0.55 with a 3.24 um empty band under the pin edges: the edge moved to the strip's west end
beccles_ack_2_0_c,beccles_ack,gds,86fede6,33578,,0.0,0,15.9,0,0,,place density 0.50: no overflow; setup +65.7 at SS; ATPG round 2 (85.98%) on this build
beccles_ack_2_0_d,beccles_ack,gds,135e534,34040,,0.0,0,16.2,0,0,,spare groups; sign-off clocks failed on a clock slew of 60.9 ps at TT behind the timer's long leaf wire
beccles_ack_2_0_e,beccles_ack,gds,5a2917d,34146,,0.0,0,16.2,0,0,,timer clock pin behind its own buffer and functional sizing after the test hold pass; ATPG round 3 (86.15%) on this build; pins not yet 1.1's
beccles_ack_2_0_f,beccles_ack,global route,0d4d0df,,,,,,1,,,1.1 pin map at density 0.50: one edge over its vertical capacity under slice 2
beccles_ack_2_0_g,beccles_ack,gds,a2825ab,32924,,0.0,0,16.2,0,0,,1.1 pin map at density 0.47 (same at THREADS=4 and 6); abstract refused one pin drawn to 377.461 um
ack_slice_clean_a2825ab,ack_slice,whole sign-off,a2825ab,15547,55.4,0.0,0.0,9.7,0,0,,clean clone; SIGNOFF PASS 28 checks with the record written; setup +61.3 at SS; LEF as 1.1's
beccles_ack_clean_a2825ab,beccles_ack,whole sign-off,a2825ab,34820,,0.0,0,15.3,0,0,,clean clone with the top pin map of 61122b2; SIGNOFF PASS 30 checks with the record written; setup +35.3 at SS; flat timing +29.3 setup +10.5 hold; LEF as 1.1's
release_7d625b1,beccles_ack,release run,7d625b1,34820,,0.0,0,15.3,0,0,,fresh clone make signoff THREADS=6: both levels SIGNOFF PASS (29 and 31 checks with the record compared); own checks; both final-netlist simulations and the proof against 1.1 passed in 35 min; ATPG with the old search order stopped
atpg_27bb15f,beccles_ack,atpg,27bb15f,34820,,,,,,,,ATPG of 27bb15f on the final netlists of the a2825ab clean clone: 87.92% wrapped and 87.15% nowrap; 31 min for both modes side by side at six threads; replays with no mismatch; UD confirmation passed; fault sample stopped unfinished
release_e1b92d0,beccles_ack,release run,e1b92d0,34820,,0.0,0,15.3,0,0,,fresh clone make signoff THREADS=6 in 2 h 25 min exit 0: SIGNOFF PASS 29 and 31 checks; 87.92% and 87.15%; the same STIL files as atpg_27bb15f; replays with no mismatch; UD confirmation passed; fault sample FAIL on 11 model faults in the chain test
release_64bd4ae,beccles_ack,release run,64bd4ae,34820,,0.0,0,15.3,0,0,,fresh clone make signoff THREADS=6 in 2 h 14 min exit 0: SIGNOFF PASS 29 and 31 checks; 89.17% wrapped and 88.36% nowrap with the chain-test rule; ATPG 29.9 min; the same STIL files as release_e1b92d0; replays with no mismatch; UD confirmation passed; fault sample FAIL on 4 model faults in the chain test (all 290 DT and 104 DS fail)
top_groute_mend_a,beccles_ack,global route,c9adf07,,,,,,1,,,place density 0.47 after the register-path mend: one vertical gcell edge over capacity after repair at the staging memory's input hold buffers (51.3 x 240.5 um)
top_groute_mend_b,beccles_ack,global route,c9adf07,,,,,,1,,,and a band at half density west of the staging memory's pins: one horizontal edge over capacity under slice 2's pin edge (229.1 x 215.5 um)
top_groute_mend_c,beccles_ack,global route,c9adf07,,,,,,1,,,the same with routability-driven placement: the same edge
top_groute_mend_d,beccles_ack,global route,c9adf07,,,0.0,0,15.0,0,,,place density 0.44 and the band: no edge over capacity before or after repair (kept in 7458acd)
release_b33d806,beccles_ack,release run,b33d806,34885,,0.0,0,15.9,0,0,5207.9,"fresh clone make signoff THREADS=6, stopped in the ATPG step: both levels SIGNOFF PASS (29 and 31 checks); final-netlist scan simulation FAIL with 1,080 mismatches against an unknown reference, from the TAP's selection data kept without a reset"
release_e53e8be,beccles_ack,release run,e53e8be,34142,,0.0,0,15.4,0,0,5150.6,"fresh clone make signoff THREADS=6 in 2 h 10 min exit 2: slice SIGNOFF PASS 29 checks; top 30 checks and record FAIL against the b33d806 layout's figures, then SIGNOFF PASS 31 checks at a86afce on the same layout (setup +69.1 ps, hold +15.4 ps, 106.0 mW); own checks and both final-netlist simulations passed; 89.20% wrapped and 88.42% nowrap in 26.8 min; replays with no mismatch; UD confirmation passed; fault sample FAIL: one DS fault with unknowns only and 4 AU model faults"
top_groute_tapmend_a,beccles_ack,global route,cefd71d,,,0.0,0,,1,,,"first top layout of the TAP reset mend at eight threads: the check after repair read the first route's one marker, the route after repair having stored none; cleared in 8b410fc"
release_f8f6603,beccles_ack,release run,f8f6603,34128,,0.0,0,14.3,0,0,5154.4,"fresh clone make signoff THREADS=6 in 2 h 47 min exit 2: slice SIGNOFF PASS 29 checks; top 30 checks and record FAIL against the e53e8be layout's figures, then SIGNOFF PASS 31 checks at 42f1320 on the same layout (setup +42.8 ps, hold +14.3 ps, 106.12 mW); own checks and both final-netlist simulations passed; 89.22% wrapped and 88.39% nowrap; replays with no mismatch; UD confirmation passed; fault sample FAIL: 2 AU model faults"
