run,level,stage,setup_wns_ps,setup_tns_ps,hold_wns_ps,gr_overflow,drc,cell_area_um2,cells,utilization_pct,slvt_pct,record
gb-1,gather_bank,place,-66.7,-1473.1,-9.0,congested (not counted),not run,1759.4,12788,48.4,28.0,gather_bank_setup_and_vt.rst
gb-2,gather_bank,place,-3.3,-3.3,-9.3,992,not run,1770.4,12944,51.3,1.2,gather_bank_setup_and_vt.rst
gb-3,gather_bank,place,2.6,0.0,-4.5,60 (7690 at stock capacity),not run,2258.9,17307,51.1,0.1,gather_bank_congestion.rst
dp-1,decode_pack,place,17.2,0.0,-14.3,0,not run,13172.2,91911,43.3,0.0,decode_pack_first_place.rst
gb-4,gather_bank,place,0.3,0.0,-3.7,1235,not run,2302.8,17763,53.0,0.8,gather_bank_congestion.rst
gb-5,gather_bank,place,0.1,0.0,-3.9,436,not run,2258.5,17286,51.9,0.1,gather_bank_congestion.rst
dp-2,decode_pack,place,0.3,0.0,-0.3,0,not run,11543.5,74270,47.3,0.1,decode_pack_first_place.rst
dp-3,decode_pack,place,0.5,0.0,-5.9,0,not run,11520.5,73859,47.2,0.2,decode_pack_first_place.rst
top-1,svd_top,place,10.7,0.0,-0.1,0,not run,2814.7,17850,,0.0,svd_top_first_place.rst
top-2,svd_top,place,9.9,0.0,-0.2,0,not run,2810.3,17838,,0.0,svd_top_first_place.rst
gb-6,gather_bank,cts,-50.8,not kept,-8.1,not run,not run,not kept,about 19000,not kept,not kept,clock_tree_and_routing.rst
gb-7,gather_bank,cts,-27.9,not kept,-3.4,not run,not run,not kept,not kept,not kept,not kept,clock_tree_and_routing.rst
gb-8,gather_bank,grt (stopped),-32.6,not kept,8.8,8118 to 10331 (not converging),not run,not kept,18942,53.6,not kept,clock_tree_and_routing.rst
dp-4,decode_pack,route (DRT-0255),0.2,0.0,9.8,0,stopped,not kept,86557,51.8,not kept,clock_tree_and_routing.rst
top-3,svd_top,grt (stopped),-848.1,not kept,9.6,M6 17345 and M7 70295,not run,not kept,27322 placed,,not kept,clock_tree_and_routing.rst
gb-9,gather_bank,grt (stopped),-30.1,not kept,6.1,not converging after 70 min,not run,not kept,about 18900,not kept,not kept,clock_tree_and_routing.rst
dp-5,decode_pack,final (sign-off timing),-12.2,-19.3,met,0,0,not kept,86302,47.3,not kept,clock_tree_and_routing.rst
gb-10,gather_bank,grt (stopped),-30.1,not kept,6.1,not converging after 40 min,not run,not kept,18908,not kept,not kept,gather_bank_floorplans.rst
gb-11,gather_bank,place,-10.4,not kept,not kept,2909 after placement,not run,not kept,not kept,52 (sized),not kept,gather_bank_floorplans.rst
gb-12,gather_bank,cts (DPL-0036),-141.1 placed,not kept,not kept,1 after placement,not run,not kept,17082 placed,52 (sized),not kept,gather_bank_floorplans.rst
gb-13,gather_bank,cts (DPL-0036),-117.0 placed,not kept,not kept,51 after placement,not run,not kept,not kept,52 (sized),not kept,gather_bank_floorplans.rst
gb-14,gather_bank,cts (DPL-0036),not kept,not kept,not kept,not run,not run,not kept,not kept,52 (sized),not kept,gather_bank_floorplans.rst
gb-15,gather_bank,cts (stopped),-60.3,not kept,hold repair gave up,not run,not run,not kept,not kept,47 (sized),not kept,gather_bank_floorplans.rst
gb-16,gather_bank,grt (stopped),-0.3,not kept,10.0,6830 after placement; not converging after the tree,not run,not kept,not kept,47.5 (sized),not kept,gather_bank_floorplans.rst
gb-17,gather_bank,grt (stopped),-10.9,not kept,9.9,not converging,not run,not kept,not kept,44 (sized),not kept,gather_bank_floorplans.rst
gb-18,gather_bank,cts,-30.1,not kept,6.1,not run,not run,not kept,not kept,not kept,not kept,gather_bank_floorplans.rst
gb-19,gather_bank,grt (stopped),-43.4,not kept,3.0,not converging after 110 rounds,not run,not kept,not kept,not kept,not kept,gather_bank_floorplans.rst
gb-20,gather_bank,cts,-42.2,not kept,-62.9,not run,not run,not kept,not kept,52 (sized),not kept,gather_bank_floorplans.rst
top-4,svd_top,cts,-934.7,not kept,9.4,not run,not run,not kept,23843,,not kept,svd_top_clock_tree.rst
gb-21,gather_bank,grt (GRT-0229),-65.0,not kept,3.2,edge usage 2606 over 2600,not run,not kept,not kept,52 (sized),not kept,gather_bank_floorplans.rst
dp-6,decode_pack,final (sign-off),12.0,0.0,5.2,0,0 (61 of 304 windows),12518.2,83189,47.3,1.3,decode_pack_signoff.rst
gb-22,gather_bank,grt (stopped),-110.9,not kept,-20.8,not converging when stopped,not run,not kept,not kept,52 (sized),not kept,gather_bank_floorplans.rst
gb-23,gather_bank,grt (two rounds),-19.95,not kept,10.02,5799 after the tree,not run,not kept,not kept,52 (sized),not kept,gather_bank_floorplans.rst
gb-24,gather_bank,grt (two rounds),-23.51,not kept,9.14,1103 after the tree,not run,not kept,not kept,52 (sized),not kept,gather_bank_floorplans.rst
gb-25,gather_bank,grt (GRT-0232),-23.51,not kept,9.14,694 after the tree,not run,not kept,not kept,52 (sized),not kept,gather_bank_floorplans.rst
gb-26,gather_bank,cts (RSZ-0064),-33.84,not kept,-76.18,not run,not run,not kept,not kept,52 (sized),not kept,gather_bank_floorplans.rst
dp-7,decode_pack,final (sign-off),6.3,0.0,4.2,0,0,12374.4,80293,46.8,1.4,decode_pack_signoff.rst
gb-27,gather_bank,final (three detailed-routing rounds),-56.3,not kept,-54.4,694 after the tree,22115 markers,not kept,18398,55.4,13.6,gather_bank_floorplans.rst
top-5,svd_top,place,-86.0,-97.8,-49.7,0,not run,2735.7,18095,,0.1,svd_top_first_route.rst
top-6,svd_top,grt (stopped),-230.8,not kept,-30.7,18412,not run,not kept,not kept,,not kept,svd_top_first_route.rst
top-7,svd_top,route (DRT-0255),not kept,not kept,not kept,not kept,stopped,not kept,not kept,,not kept,svd_top_first_route.rst
top-8,svd_top,route (stopped in round 2),-302.7,not kept,-247.2,18372,stopped,not kept,not kept,,not kept,svd_top_first_route.rst
top-9,svd_top,final (two detailed-routing rounds),-300.0,not kept,-193.1,18372,5167 markers,not kept,20215,,3.5,svd_top_first_route.rst
gb-28,gather_bank,grt,-286.8,not kept,-20.3,1077 after the tree,not run,not kept,not kept,52 (sized at growth 1.21),not kept,gather_bank_floorplans.rst
gb-29,gather_bank,grt,-169.4,not kept,-58.5,1826 after the tree,not run,not kept,not kept,52 (sized at growth 1.21),not kept,gather_bank_floorplans.rst
gb-30,gather_bank,grt,-194.6,not kept,-3.4,979 after the tree,not run,not kept,not kept,52 (sized),not kept,gather_bank_floorplans.rst
top-10,svd_top,final (two detailed-routing rounds),-303.3,not kept,-87.9,20463 after the tree,5816 markers,not kept,not kept,,not kept,svd_top_second_route.rst
top-11,svd_top,final (two detailed-routing rounds),-1163.0,-36790,-339.2,14745 after the tree (50 rounds),3462 markers,2913.3,20417,,not kept,svd_top_second_route.rst
top-12,svd_top,final (two detailed-routing rounds),-1182.6,-37030,-346.5,14745 after the tree (50 rounds),3336 markers,2913.3,20417,,6.5,svd_top_second_route.rst
gb-31,gather_bank,grt,-52.5,not kept,-18.4,2865 after the tree,not run,not kept,not kept,52 (sized),not kept,gather_bank_floorplans.rst
gb-32,gather_bank,cts (DPL-0036),not kept,not kept,not kept,not run,not run,not kept,not kept,52 (sized),not kept,gather_bank_floorplans.rst
top-13,svd_top,grt (stopped in the second 50 rounds),not kept,not kept,not kept,53853 in the report after 40 rounds,not run,not kept,not kept,,not kept,svd_top_third_route.rst
top-14,svd_top,grt,-1355.1,not kept,-338.2,859 in the report (13840 in the final table),not run,not kept,not kept,,not kept,svd_top_third_route.rst
top-15,svd_top,cts (partitions held apart during the tree),not kept,not kept,not kept,not run,not run,not kept,not kept,,not kept,svd_top_third_route.rst
top-16,svd_top,cts (-delay_buffer_derate 0),not kept,not kept,not kept,not run,not run,not kept,not kept,,not kept,svd_top_third_route.rst
gb-27-revb1,gather_bank,revision B ECO (mask on the present oldest; stage's own extraction),-1089.4,-79090.4,-55.3,not run,not run,not kept,83 added,,not kept,revision_b_eco.rst
gb-27-revb,gather_bank,revision B ECO (first shipped form; replaced by gb-27-revb2),-524.8,not kept,-54.5,not run,2248 markers,2391.7,135 added (137 added or moved),not kept,not kept,revision_b_eco.rst
top-12-revb,svd_top,revision B ECO (first shipped form; replaced by top-12-revb2),-1191.9,not kept,-285.3,not run,not kept,not kept,176 added,,not kept,revision_b_eco.rst
gb-27-revb-t1,gather_bank,revision B ECO trial (flops among their logic; stage's own extraction),-471.2,not kept,-167.0,not run,not run,not kept,135 patch cells and 28 buffers (not counted),,not kept,revision_b_eco.rst
gb-27-revb-t2,gather_bank,revision B ECO trial (nearest clock leaf; stage's own extraction),-375.1,not kept,-67.3,not run,not run,not kept,135 patch cells and buffers (not counted),,not kept,revision_b_eco.rst
gb-27-revb2,gather_bank,revision B ECO (stage of 96cea8d; replaced by gb-27-revb3),-282.0,-22380,-64.4,not run,2046 markers,2391.1,136 added (136 added or moved),not kept,not kept,revision_b_eco.rst
top-12-revb2,svd_top,revision B ECO (stage of 92ec48f; replaced by top-12-revb3),-1190.5,-36760,-284.8,not run,1931 markers,not kept,182 added,,not kept,revision_b_eco.rst
gb-33,gather_bank,grt (shared searches; not kept),-314.6,not kept,-89.2,4305 after the tree,not run,not kept,not kept,52 (sized),not kept,gather_bank_floorplans.rst
gb-34,gather_bank,grt (shared searches and growth 1.21; not kept),-221.3,not kept,-21.8,2793 after the tree,not run,not kept,not kept,52 (sized at growth 1.21),not kept,gather_bank_floorplans.rst
gb-35,gather_bank,grt (growth 1.21; not kept),-187.2,not kept,-92.1,1333 after the tree,not run,not kept,not kept,52 (sized at growth 1.21),not kept,gather_bank_floorplans.rst
gb-27-revb3,gather_bank,revision B ECO (final; pick of the oldest beside the search),-230.0,-27420,-54.8,not run,2082 markers,2403.6,239 added (239 added or moved),not kept,not kept,revision_b_eco.rst
top-12-revb3,svd_top,revision B ECO (final; on the bank views of gb-27-revb3),-1191.5,-36730,-284.7,not run,1980 markers,not kept,182 added,,not kept,revision_b_eco.rst
top-17a,svd_top,grt (committed scripts of bd80d01),-1402.4,-60354,-312.3,1245 in the report (14905 in the final table),not run,not kept,not kept,,not kept,svd_top_third_route.rst
top-17a-r0,svd_top,grt (top-17a's tree with 0 rounds; not kept),-435.8,-11253,-33.0,63118 in the report (139675 in the final table),not run,not kept,not kept,,not kept,svd_top_third_route.rst
top-17b,svd_top,grt (DMA ingress held north; not kept),-1999.0,-29317,-239.7,2225 in the report (14291 in the final table),not run,not kept,not kept,,not kept,svd_top_third_route.rst
top-17c,svd_top,grt (and lower banks facing south; not kept),-786.1,-21443,-266.8,3719 in the report (15540 in the final table),not run,not kept,not kept,,not kept,svd_top_third_route.rst
top-17c-r0,svd_top,grt (top-17c's tree with 0 rounds; not kept),-289.8,-3783,-22.6,214111 in the final table,not run,not kept,not kept,,not kept,svd_top_third_route.rst
top-17c-r5,svd_top,grt (top-17c's tree with 5 rounds; not kept),-284.3,-4122,-44.6,68568 in the final table,not run,not kept,not kept,,not kept,svd_top_third_route.rst
top-18,svd_top,grt (bank DMA pins spread in a copy of gb-27's abstract; not kept),-1106.5,-40295,-262.3,1254 in the report (14214 in the final table),not run,not kept,not kept,,not kept,svd_top_third_route.rst
top-18-r0,svd_top,grt (top-18's tree with 0 rounds; not kept),-313.1,-5802,-33.0,49375 in the report (125518 in the final table),not run,not kept,not kept,,not kept,svd_top_third_route.rst
gb-36,gather_bank,grt (clock gates at their registers; hold repair stopped; not kept),-104.4,-5206,-24.0,971 after the tree,not run,not kept,not kept,52 (sized),not kept,gather_bank_floorplans.rst
top-17a-crit,svd_top,grt (top-17a's tree with -critical_nets_percentage 10; not kept),-1402.4,-60354,-312.3,14905 in the final table,not run,not kept,not kept,,not kept,svd_top_third_route.rst
top-17a-res,svd_top,grt (top-17a's tree with -resistance_aware; not kept),-659.6,-22125,-204.9,19146 in the final table,not run,not kept,not kept,,not kept,svd_top_third_route.rst
top-17d,svd_top,final (CUGR global route; names of clock nets clashed; replaced by top-19),-618.9,-14240,-52.4,4628 wire overflow by CUGR's own count,4 markers,not kept,not kept,,not kept,svd_top_third_route.rst
top-19,svd_top,final (CUGR global route and five detailed-routing rounds; scripts of 994a36b),-638.4,-14140,-53.9,4628 wire overflow by CUGR's own count,4 markers,2948.7,20701,,2.8,svd_top_third_route.rst
top-20a,svd_top,eco repair on top-19's routed database (hold with setup held to a margin of 0; flow's own timing; not kept),-641.4,-14922,-33.4,incremental,7 routing markers (no DRC run),not kept,not kept (410 added or resized),,not kept,svd_top_hold_repair.rst
top-20r,svd_top,final (top-19 with the hold repair of 9f87f45 on its routed database; seven routing rounds),-641.6,-14040,-53.2,4628 wire overflow by CUGR's own count (top-19's global route),0 routing markers; 953 DRC markers,2986.4,21071,,2.7,svd_top_hold_repair.rst
top-20,svd_top,top-19 with the hold repair of 3c46126 on its routed database (final until top-20r),-641.6,-14040,-53.2,4628 wire overflow by CUGR's own count (top-19's global route),4 routing markers; 953 DRC markers,2986.4,21071,,2.7,svd_top_hold_repair.rst
top-19-revb,svd_top,revision B ECO on top-19 (stage of 59e160a; replaced by top-20-revb),-641.2,-14080,-53.1,not run,97 routing markers; 1035 DRC markers,2962.2,20838 (179 added),,not kept,revision_b_eco.rst
top-20r-revb,svd_top,revision B ECO (final; top-20r with the stage of 59e160a and the five routing rounds of 9f87f45 on the bank views of gb-27-revb3),-644.6,-13930,-52.7,not run,0 routing markers; 1026 DRC markers,2999.8,21208 (179 added),,not kept,revision_b_eco.rst
top-20-revb2,svd_top,revision B ECO (top-20 with the five-round stage; replaced by top-20r-revb),-644.6,-13940,-52.6,not run,0 routing markers; 1026 DRC markers,2999.8,21208 (179 added),,not kept,revision_b_eco.rst
top-20-revb,svd_top,revision B ECO (top-20 with the stage of 59e160a on the bank views of gb-27-revb3; replaced by top-20r-revb),-644.6,-13980,-52.7,not run,80 routing markers; 1032 DRC markers,2999.8,21208 (179 added),,not kept,revision_b_eco.rst
top-20g,svd_top,global-route repair trial on top-20's global route (setup repair on the route's parasitics; stopped by GRT-0232 after 620 passes; not kept),-657.8,-18607,-84.2,incremental,not run,not kept,not kept (48 added),,not kept,svd_top_return_detour.rst
top-20w,svd_top,global-route trial on top-20's global route (buffers on every wire over 100 um; not kept),-659.1,-28374,-132.5,incremental,not run,not kept,not kept (1926 added),,not kept,svd_top_return_detour.rst
top-21,svd_top,grt (committed scripts rebuilt from the tree; trial baseline),-753.8,not kept,-84.2,not recorded (CUGR),not run,not kept,not kept,,not kept,svd_top_ingress_tree.rst
top-21a,svd_top,grt (local clock root for the DMA port registers; not kept),-746.0,not kept,-78.7,not recorded (CUGR),not run,not kept,not kept,,not kept,svd_top_ingress_tree.rst
top-21b,svd_top,grt (local clock roots for the DMA and view port registers; not kept),-886.2,not kept,-18.4,not recorded (CUGR),not run,not kept,not kept,,not kept,svd_top_ingress_tree.rst
top-21c,svd_top,grt (top-21b and a branch trim from both corners; not kept),-826.3,not kept,-16.2,not recorded (CUGR),not run,not kept,not kept,,not kept,svd_top_ingress_tree.rst
top-20b,svd_top,eco repair trial on top-20 (repair_design ahead of the hold repair; flow's own timing; not kept),-651.5,not kept,-59.0,incremental,4 routing markers (no DRC run),not kept,not kept (326 added or resized),,not kept,svd_top_hold_repair.rst
gb-37,gather_bank,droute (gb-27's global route to the router's own end; stopped in the fifth round; not kept),not kept,not kept,not kept,694 after the tree (gb-25's route),15778 markers after the fourth round,not kept,not kept,,not kept,gather_bank_floorplans.rst
gb-38,gather_bank,droute (gb-27's tree globally routed by CUGR; stopped in the second round; not kept),-500.8,not kept,-105.5,15169 wire overflow by CUGR's own count,26918 markers at 70% of the second round,not kept,not kept,,not kept,gather_bank_floorplans.rst
top-22-w0,svd_top,grt (top-19's tree; committed global route repeated as the trials' baseline; not kept),-755.5,-27712,-84.2,4628 wire overflow by CUGR's own count,not run,not kept,not kept,,not kept,svd_top_layer_adjustments.rst
top-22-w1,svd_top,grt (top-19's tree; region adjustments of 0 in the side channels; not read by CUGR; not kept),-755.5,-27712,-84.2,4628 wire overflow by CUGR's own count,not run,not kept,not kept,,not kept,svd_top_layer_adjustments.rst
top-22-w2,svd_top,grt (top-19's tree; no layer adjustments; not kept),-607.9,-15688,-40.1,5317 wire overflow by CUGR's own count,not run,not kept,not kept,,not kept,svd_top_layer_adjustments.rst
top-22-w3,svd_top,grt (top-19's tree; 259 detoured nets marked for the incremental route; no change; not kept),-755.5,-27712,-84.2,4628 wire overflow by CUGR's own count,not run,not kept,not kept,,not kept,svd_top_layer_adjustments.rst
top-22-w4,svd_top,grt (top-19's tree; 0.30 on M2 and none above; not kept),-650.1,-15580,-40.1,2781 wire overflow by CUGR's own count,not run,not kept,not kept,,not kept,svd_top_layer_adjustments.rst
top-22-w5,svd_top,grt (top-19's tree; 0.30 on M2 and 0.05 above; not kept),-576.9,-20570,-66.5,3381 wire overflow by CUGR's own count,not run,not kept,not kept,,not kept,svd_top_layer_adjustments.rst
top-22-w6,svd_top,grt (top-21b's tree; 0.30 on M2 and none above; as top-22),-623.2,-11283,-16.1,2602 wire overflow by CUGR's own count,not run,not kept,not kept,,not kept,svd_top_layer_adjustments.rst
top-22-w7,svd_top,grt (top-22-w6 with -critical_nets_percentage 5; not kept),-589.8,-13141,-26.6,3058 wire overflow by CUGR's own count,not run,not kept,not kept,,not kept,svd_top_layer_adjustments.rst
top-22,svd_top,final (local clock roots and the M2-only global route from the tree; eco without detour buffers; replaced by top-22d),-789.7,-7417,-34.4,2602 wire overflow by CUGR's own count,3 routing markers; 953 DRC markers,2962.3,20831,,not kept,svd_top_layer_adjustments.rst
gb-39,gather_bank,droute (gb-27's tree globally routed by CUGR with 0.30 on M2 and none above; stopped after the first round; not kept),not kept,not kept,not kept,6010 wire overflow by CUGR's own count,36929 markers after the first round,not kept,not kept,,not kept,gather_bank_floorplans.rst
top-23,svd_top,place (DMA ingress in a placement region; stopped by RSZ-2008 in global placement; not kept),not run,not run,not run,not run,not run,not kept,not kept,,not kept,svd_top_layer_adjustments.rst
top-22d,svd_top,final (committed scripts of b9fe200: top-22 with the eco stage's detour buffers on 64 nets),-330.1,-6577,-26.2,2602 wire overflow by CUGR's own count,3 routing markers; 1194 DRC markers,2978.9,20893,,2.1,svd_top_layer_adjustments.rst
top-22e,svd_top,eco trial (top-22d's stage with the marker nets routed again from their guides; stopped in the second clean-up route; not kept),not kept,not kept,not kept,as top-22d,6 routing markers after the first clean-up route (no DRC run),not kept,not kept,,not kept,svd_top_layer_adjustments.rst
top-23b,svd_top,place (top-23 with the placer's timing-driven mode off; diverged with GPL-0305 in global placement; not kept),not run,not run,not run,not run,not run,not kept,not kept,,not kept,svd_top_layer_adjustments.rst
gb-rel1,gather_bank,final (release run: make signoff from a clean clone of d122e98),-86.7,-3317,-3.7,979 after the tree,14797 routing markers (15436 by the router) and 3210 shorts; 1468 DRC markers,2369.3,18378,55.4,11.8,release_run.rst
dp-rel1,decode_pack,final (release run: make signoff from a clean clone of d122e98; port skew 99.7 ps at 2 registers),3.4,0.0,0.8,0,0 routing markers; 0 DRC markers,12374.9,80293,46.8,1.5,release_run.rst
top-rel1,svd_top,final (release run: make signoff from a clean clone of d122e98; on the views of gb-rel1 and dp-rel1),-390.3,-5358,-35.4,2634 wire overflow by CUGR's own count,0 routing markers; 884 DRC markers,2970.5,20857,,2.5,release_run.rst
gb-rel1-revb,gather_bank,revision B ECO (release run: the recipe ECO on gb-rel1),-235.8,-14130,-4.3,not run,18480 routing markers and 4355 shorts; 1543 DRC markers,2402.4,239 added (239 added or moved),not kept,not kept,release_run.rst
top-rel1-revb,svd_top,revision B ECO (release run: the recipe ECO on top-rel1),-388.8,-4741,-35.1,as top-rel1,0 routing markers; 769 DRC markers,2983.9,179 added (179 added or moved),,not kept,release_run.rst
dp-8,decode_pack,final (dp-rel1's placement built from the clock tree by the scripts of 134937d: port registers reach 25 um; SIGNOFF PASS),10.2,0.0,2.4,0,0 routing markers; 0 DRC markers,12373.5,80282,not measured,not measured,release_run.rst
gb-rel2,gather_bank,final (release run: make signoff from a clean clone of 1a1891e after layouts of 965e835; gb-rel1 figure for figure),-86.7,-3317,-3.7,979,14797 routing markers and 3210 shorts; 1468 DRC markers,2369.3,18378,55.4,11.8,release_run_2.rst
dp-rel2,decode_pack,final (release run of 1a1891e; dp-8 figure for figure; fails only on the scan_en port buffer),10.2,0.0,2.4,0,0 routing markers; 0 DRC markers,12373.5,80282,46.8,1.5,release_run_2.rst
top-rel2,svd_top,final (release run of 1a1891e; on the views of gb-rel2 and dp-rel2; timing with the shift SDC of c5080a9),-398.0,-6475,-16.7,2643 wire overflow by CUGR's own count,6 routing markers (shorts with u_bank0); 841 DRC markers,2976.8,20887,,1.9,release_run_2.rst
gb-rel2-revb,gather_bank,revision B ECO (release run of 1a1891e: the recipe ECO on gb-rel2),-245.7,-14690,-4.7,not run,18495 routing markers and 4391 shorts; 1548 DRC markers,2402.3,239 added (239 added or moved),not kept,not kept,release_run_2.rst
top-rel2-revb,svd_top,revision B ECO (release run of 1a1891e: the recipe ECO on top-rel2; timing with the shift SDC of c5080a9),-397.3,-6275,-15.6,as top-rel2,6 routing markers (shorts with u_bank0); 904 DRC markers,2990.3,179 added (179 added or moved),,not kept,release_run_2.rst
dp-rel3,decode_pack,final (run rel-3 of 26170b8 from dp-rel2's placement; scan-out gates behind the scan_en port buffer; SIGNOFF PASS),12.2,0.0,0.9,0,0 routing markers; 0 DRC markers,12373.4,not counted,not counted,not counted,release_run_3.rst
gb-rel3,gather_bank,final (run rel-3 of 26170b8 from gb-rel2's placement; scan-out gates behind the scan_en port buffer),-119.7,-4201,-4.0,1072,15201 routing markers and 3214 shorts; 1336 DRC markers,2369.3,not counted,not counted,not counted,release_run_3.rst
gb-rel3-revb,gather_bank,revision B ECO (run rel-3: the recipe ECO on gb-rel3),-209.6,-11960,-4.6,not run,18707 routing markers and 4351 shorts; 1465 DRC markers,2402.3,239 added,not kept,not kept,release_run_3.rst
