run,stage reached,WNS ps,TNS ps,hold ps,overflow,DRC count,area um2
tile_1_place,place,114.2,0,10.5,,,3697
tile_1_cts,cts,79.5,0,10.1,,,3847
tile_1_route,route,,,,not reported,0,3847
tile_1_final,final (fill and extraction; no GDS yet),195.4,0,14.5,,0,3847
nstat_synth,synthesis (N_STAT 4 and 2),,,,,,3336 / 3060
tile_3_place,place (N_STAT 2; first-tile decode registered),139.2,0,10.0,,,3239
tile_2_place,place,107.5,0,10.3,,,3184
tile_2_cts,cts,71.1,0,9.7,,,3318
tile_2_route,route,,,,not reported,0,3318
tile_2_final,final (GDS; LEF and Liberty at slow fast typical),192.0,0,0.8,,0,3318
top_1_pdn,pdn (placement legalization not finished),,,,,,6594
tile_4_place,place,57.3,0,11.5,,,
tile_4_cts,cts,20.1,0,14.8,,,
tile_4_final,final (GDS; LEF and Liberty; SIGNOFF PASS),45.6,0,12.3,,0,3377
top_2a_place,place (repair_design inserted 65,213 buffers; stopped),,,,,,
top_2b_place,place (DPL-0036 on 779 cells; feeder region on the south edge),-436.2,-46413,,,,
top_2c_place,place (DPL-0036 on 119 cells; placer diverged in a region at 19.5% overflow),-224.4,-51105,,,,
top_2d_place,place (no unit regions),-161.8,-108193,-25.2,,,7244
top_2e_place,place (carry-save spur and four-tile sums; reset copies merged by synthesis),-40.7,-126.4,-25.2,,,6784
top_2f_place,place (reset copies kept),-56.8,-177.4,-25.2,,,6799
top_2f_cts,cts (balance_clock moved 32 buffers; ring gate wrongly balanced to clk; flow SDC timed scan_in into the ring chain),-293.8,-1215.0,11.3,,,7350
top_2f_route,route (0 router violations; 548,780 um of wire),,,,0,0,
top_2f_final,final (GDS; flow's own timing on extracted parasitics),-204.0,-1638.9,-157.5,,0,7480
tile_5_place,place (flow scripts with buffered clock wires and tile-pin balance),57.3,0,11.5,,,
tile_5_cts,cts,20.1,0,14.8,,,
tile_5_final,final (extraction read back as SPEF; SIGNOFF PASS at +37.3 ps setup and +12.3 ps hold),36.6,0,12.7,,0,3377
top_3_place,place (sparse-tree adds; tile views of tile_5 without wire parasitics),-6.9,-169.6,-25.2,,,6804
top_3b_place,place (tile views read with the extraction),-84.0,-468.7,-25.4,,,6844
top_3b_cts,cts (branch spread 29 ps at a target of 474 ps; stopped in routing for the pair sums),-66.7,-889.9,8.7,,,7367
tile_7_final,final (threshold-swap ECO stage: no swap; final DEF equal to tile_5's; SIGNOFF PASS at +37.3 ps setup and +12.3 ps hold),36.6,0,12.7,,0,3377
top_4a_cts,cts (pair sums written as a function: mapped to a ripple; stopped),-102.5,-1733.3,2.7,,,
top_4_place,place (sparse-tree adder module; views read with the extraction),-10.5,-104.7,-25.4,,,6890
top_4_cts,cts (branches within 14 ps at 461.9 ps; worst paths from scan_in into tiles 0 to 2),-74.3,-494.2,9.9,,,7302
top_4_route,route (0 router violations; 562,833 um of wire; 1291 hold buffers),,,,0,0,
top_4_eco,eco (15 hold swaps at FF: -1.5 to +3.8 ps; 536 setup swaps at SS; flow SDC still times scan_in),-99.8,,3.8,,0,
top_4_final,final (GDS; sign-off: setup -30.6 ps func SS on 90 endpoints, hold passes everywhere),-96.9,-1184.8,3.8,,0,7430
top_5_place,place (reset synchronizer with distribution copies; master writes registered; no setup from scan_in; wires over 100 um buffered),-19.0,-32.4,-25.4,,,6936
top_5_cts,cts (no builder delay buffers at the trunk; a buffer every 60 um; branches within 18 ps at 407 ps on the estimate),7.0,0.0,2.2,,,7435
top_5_route,route (branches balanced again on the global route: within 13 ps at 480 ps; 0 router violations; 574,172 um; 238 hold buffers),-92.3,,3.4,,0,
top_5_eco,eco (37 hold swaps at FF: -12.9 to -4.7 ps; 784 setup swaps at SS; SLVT 12.4%),-91.0,,-4.7,,0,
top_5_final,final (GDS with the tile's via cells renamed; sign-off OPEN: 26 pass; slack; clocks; electrical open),-59.9,-746.4,-4.7,,0,7613
tile_8_final,final (the tile rebuilt by make from committed files: final DEF and views equal to tile_7's; a new GDS file; SIGNOFF PASS at +37.3 ps setup and +12.3 ps hold),36.6,0,12.7,,0,3377
tile_9_final,final (outline 54.0 x 108.0 um at 58.2%; SIGNOFF PASS at +53.7 ps setup and +13.2 ps hold; 0.243% drop),54.8,0,12.2,,0,3372
tile_10_final,final (tile_9's layout and views; GDS written again by make after the ECO script changed; SIGNOFF PASS with tile_9's figures),54.8,0,12.2,,0,3372
top_6_route,route (trunk H-tree; balance at 465.2 ps on the global route; 1368 leaf delay buffers; 15 Rect Only markers on M5 after 64 iterations),5.4,,7.4,,15,
top_6_eco,eco (514 clock swaps: clk registers 462.4-536.9 to 484.2-532.3 ps; 7 hold swaps; 441 setup swaps; SLVT 11.4%),0.3,,3.0,,15,
top_6_final,final (sign-off FAIL: routing and drc on the trunk's double-width wires; slack hold -2.5 ps; clock slew 78.1 ps at TT; 1 slew pin; flat skew 56.2 ps and insertion 540.4 ps),0.3,0,-2.5,,15,7765
top_7_route,route (trunk on single width and double spacing; balance at 496.3 ps on the global route; 1455 leaf delay buffers to 548.5 ps; 2028 hold buffers; detailed route 35 min; 0 violations),5.3,,15.0,,0,
top_7_eco,eco (732 clock swaps: clk registers 477.3-548.7 to 498.4-550.2 ps; 26 FF and 1 SS hold swaps; 274 setup swaps; insert: 3 hold buffers; 9 clock drivers enlarged; 5 slew buffers; incremental route clean on the second attempt),10.5,,3.1,,0,
release_1_0_tile,final (one make signoff from an empty build; tile_9's layout; SIGNOFF PASS 26 checks; 16.15 mW),53.7,0,13.2,,0,3372
release_1_0_route,route (top; same as top_7: balance 496.3 ps on the global route; 1455 leaf delay buffers; 2028 hold buffers; detailed route 29 min; 0 violations),5.3,,15.0,,0,
release_1_0_eco,eco (732 clock swaps to 498.4-550.2 ps; 81 FF and 1 SS hold swaps at 12 ps margin; 274 setup swaps; round 1: 25 hold buffers; 8 leaf splits; 5 drivers enlarged; round 2: 36 hold buffers on 20 ends; both routed clean),10.5,,12.1,,0,
release_1_0_final,final (top SIGNOFF PASS 28 checks; 208.91 mW; flat timing: hold -1.1 ps SS and -1.5 ps FF at tile edges; skew 73.2 ps; insertion 561.8 ps),10.5,0,11.8,,0,7809
top_8_eco,eco (release build restarted at the ECO; hold ends at a tile pin mended to 26 ps: round 1 188 hold buffers on 144 ends; round 2 44 on 29; both routed clean),10.5,,12.1,,0,
top_8_final,final (SIGNOFF PASS both levels; top 29 checks; 208.98 mW; flat timing PASS: hold +13.4 ps SS and +11.6 ps FF; skew 76.6 ps; insertion 561.7 ps),10.5,0,11.8,,0,7821
tile_10_flow,place and global route (lane-column probe: the flow's placement; legalized HPWL 69320.6 um; global-route wire 117112 um; 58.2% utilization),74.3,0,11.1,0,,3196
tile_10_fenced,place and global route (lanes fenced in columns from the south edge during global placement; HPWL 99063.7 um; global-route wire 148047 um; 60.8% utilization),105.3,0,9.9,0,,3336
tile_10_fenced_strip,place and global route (lanes fenced in columns from 8.64 um above the south edge; HPWL 86062.7 um; global-route wire 134140 um; 60.3% utilization),81.7,0,11.6,0,,3309
release_1_1_tile,final (make signoff from an empty build at ce3214a; tile_9's layout; SIGNOFF PASS 27 checks with lock; 16.15 mW),53.7,0,13.2,,0,3372
release_1_1_route,route (top; the same database as release_1_0: 562691 um of wire; 1455 leaf delay buffers; 2028 hold buffers; detailed route 24.4 min; 0 violations),5.3,,15.0,,0,
release_1_1_eco,eco (swaps as release_1_0; hold ends at a tile pin mended to 26 ps: round 1 188 hold buffers on 144 ends; 8 leaf splits; 5 drivers enlarged; round 2 44 on 29; both routed clean),10.5,,12.1,,0,
release_1_1_final,final (make signoff from an empty build at ce3214a: SIGNOFF PASS tile 27 and top 29 checks; 208.98 mW; flat timing PASS all four: hold +13.4 ps SS and +11.6 ps FF; skew 76.6 ps; insertion 561.7 ps; idle 8.3%),10.5,0,11.8,,0,7821
release_1_2a_route,route (top; gates at placement at commit 21145c0; stopped by hand in the route stage's hold repair: leaf balance to 624.9 ps at SS on 3499 delay buffers; hold -44.3 ps on 2992 ends before repair),,,-44.3,,,
release_1_2_eco,eco (release_1_1's route; swaps as release_1_1; round 1 188 hold buffers on 144 ends plus 40 scan-output gates and 9 test_mode buffers; 8 leaf splits; 5 drivers enlarged; round 2 46 on 30 ends; both routed clean),10.5,,12.1,,0,
release_1_2_final,final (make signoff at 203251d on release_1_1's build: SIGNOFF PASS tile 27 and top 29 checks; 208.97 mW; flat timing PASS all four: hold +13.2 ps SS and +11.7 ps FF; skew 73.1 ps; insertion 561.7 ps; four-state check on the netlists PASS),10.5,0,11.7,,0,7826
release_1_2_clean_final,final (make signoff from an empty build at 37ad39e: every database equal to release_1_2; SIGNOFF PASS tile 27 and top 29 checks; 208.97 mW; flat timing PASS all four: hold +13.2 ps SS and +11.7 ps FF; skew 73.1 ps; insertion 561.7 ps; four-state check on the netlists PASS),10.5,0,11.7,,0,7826
clk_5_route,route (trial on release_1_2_clean's placement up to the route stage's balance; leaves 439.7 to 487.8 ps at SS on the global route before the balance),,,,,,
release_1_3a_final,final (first full run of the release 1.3 clock at cce8c38 plus 2414501: tile SIGNOFF PASS 28; top FAIL on FF data slew, levels order and record; flat insertion 472.7 ps; skew 70.3 ps SS and 53.1 ps FF; flat setup -18.2 ps func SS; clock power 8.41 mW; 44 delay buffers),10.4,0,12.0,,0,7553
release_1_3b_final,final (review's fixes, constant 30 ps boundary setup margin: tile SIGNOFF PASS 28; top 29 checks pass, record fails against release 1.2's figures; flat setup -2.3 ps func SS; skew 36.2 ps; insertion 466.2 ps; clock power 8.57 mW; 65 delay buffers),10.0,0,12.0,,0,7561
eco_boundary_trial_final,final (the ECO of 369aaba on release_1_3b's route stage at 6 threads: boundary setup margin by bus and 2 repeaters on u_tile_7's rd_lane[1] path; flat setup func SS +10.0 ps on the flow's extraction; not signed off),10.0,0,12.0,,,
release_1_3_final,final (make signoff from an empty build at 369aaba: SIGNOFF PASS tile 27 and top 29 checks; 200.43 mW; flat timing PASS all four: setup +10.0 ps func SS, hold +24.9 ps SS and +11.8 ps FF; skew 36.2 ps; insertion 466.2 ps; clock power 8.57 mW; 65 delay buffers; every own check PASS),10.0,0,12.0,,0,7561
release_1_4a_final,final (top from the patched sources: mends and F-1 to F-3; build begun empty; top stages at 0390dfd and 948708e; route's incremental global route congested then a full route; detailed route 0 violations; flat timing PASS all four: setup +9.7 ps func SS; hold +22.8 ps SS and +11.4 ps FF; skew 46.2 ps; insertion 468.8 ps; 56 delay buffers; sign-off electrical open: 3 slew pins at SS),9.3,0,12.0,5 edges one track over (full route),0,7488
release_1_4_final,final (release run: make signoff at 3fc09eb from an empty build; the ECO enlarges 4 data drivers by their nets' worst slew (u_ctl/wire12217 BUFx2 to BUFx6f); 0 slew pins at SS; tile SIGNOFF PASS 28; flat timing PASS all four: setup +10.0 ps func SS; hold +22.7 ps SS and +11.5 ps FF; skew 46.2 ps; insertion 468.8 ps; 56 delay buffers),9.3,0,12.1,5 edges one track over (full route),0,7489
release_1_4b_final,final (top at ab41b38 with the crossing reset from a flop without clear; place stage pulls cells out of macro halos; tile stages equal release_1_4 byte for byte; tile SIGNOFF PASS 28; top SIGNOFF FAIL on crossings alone (ring synchronizer first stage feeds two flops); 200.17 mW; flat timing PASS all four: setup +14.6 ps func SS; hold +25.8 ps SS and +11.5 ps FF; skew 52.1 ps; insertion 466.4 ps; 61 delay buffers),15.1,0,12.1,6 edges one track over (full route),0,7506
release_1_4c_final,final (top at 302db0d with the crossing copy from the synchronizer's second stage; tile stages kept from release_1_4b; tile SIGNOFF PASS 28; top SIGNOFF FAIL on electrical alone (place6146/A 0.323 ns against 0.32 ns; net cb_data[21] of u_seq); crossings PASS; 200.39 mW; flat timing PASS all four: setup +10.7 ps func SS; hold +27.1 ps SS and +11.4 ps FF; skew 48.6 ps; insertion 475.8 ps; clock over tiles FAIL 7.4 um),10.7,0,12.0,full route after GRT-0116,0,7531
release_1_4d_final,final (run release_1_4c's build through the last ECO step at bebffa0: repeater on cb_data[21]; clknet_0_u_icg_feed/u_icg_c3_gclk routed again off the tiles; tile SIGNOFF PASS 27; top SIGNOFF PASS 29; 200.39 mW; flat timing PASS all four: setup +10.7 ps func SS; hold +27.1 ps SS and +11.1 ps FF; skew 48.6 ps; insertion 475.8 ps; clock over tiles PASS),10.7,0,11.1,kept from release_1_4c (full route after GRT-0116),0,7531
