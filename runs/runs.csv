run,level,stage,setup_wns_ps,setup_tns_ps,hold_wns_ps,overflow,drc,core_um2,utilization_pct,cells
partition_01_plan_outline,ldc_partition,3_5_place_dp,-39.8,-2183.1,-0.4,0,,13042,67.9,33514
partition_02_core_for_52pct,ldc_partition,3_5_place_dp,0.0,0.0,-0.4,0,,17036,52.2,33855
partition_03_synthesis_settings,ldc_partition,3_5_place_dp,0.0,0.0,-0.5,,,17036,51.9,33360
partition_04_pins_spread,ldc_partition,3_5_place_dp,0.0,0.0,-0.5,0,,17036,52.1,33751
top_01_first_placement,shale_ldc,3_5_place_dp,-120.9,-11067.1,-8483.9,2146,,114865,65.5,21632
top_02_port_buffers_and_merge,shale_ldc,3_5_place_dp,-358.0,-64761.0,-2.4,93016,,114865,65.6,22155
top_03_merge_region,shale_ldc,3_5_place_dp,-154.2,-16689.2,-8.4,894,,116423,64.8,23585
partition_05_integration,ldc_partition,3_5_place_dp,0.0,0.0,-0.3,0,,17036,51.0,32138
top_04_integration,shale_ldc,3_5_place_dp,-34.1,-65.7,-4.2,2301,,116423,64.7,20492
synthesis_locator_width,ldc_partition,1_synth,,,,,,,,31637
top_05_eco_leg_trial,shale_ldc,trial_grt,,,,12234,,116423,,
partition_06_clock_tree_route,ldc_partition,6_final (signoff),1.1,0.0,-4.9,0,0,17036,54.1,36884
top_06_sram_channel_30,shale_ldc,trial_grt,-241.3,-1422.6,,7459,,116423,64.6,20084
top_07_pins_over_srams,shale_ldc,trial_grt,,,,7434,,116423,64.6,
top_08_channel_60_region,shale_ldc,trial_grt,29.0,0.0,-8.9,56,,116423,64.6,20413
top_09_tree_grt,shale_ldc,5_1_grt,,,,561,,116423,,
partition_07_signoff_pass,ldc_partition,6_final eco (signoff),16.5,0.0,4.4,0,0,17036,54.6,37449
top_10_channel_30_trial,shale_ldc,trial_grt,93.6,0.0,-8.9,37,,116423,,
top_eco_move_trial,shale_ldc,4_cts (trial),,,,,,116423,,25527
top_11_route,shale_ldc,6_final (signoff),-13.0,-13.5,-68.2,0,0,116423,65.3,26067
top_11_route eco,shale_ldc,eco before its route (stopped DRT-1231),13.9,0.0,5.2,,,116423,,
top_12_m5_pitch,shale_ldc,5_1_grt (stopped EST-0005),,,,5,,116423,,
top_eco_move_trial spare,shale_ldc,4_cts (trial),,,,,,116423,,
top_13_route base,shale_ldc,6_final (routed parasitics at the repair stage's start),-46.3,-97.9,-27.4,0,,116423,,
top_13_route eco,shale_ldc,eco 6_final (signoff),9.4,0.0,-20.0,0,0,116423,65.5,27743
partition_08_release,ldc_partition,eco 6_final (signoff; make signoff from a clean checkout),16.5,0.0,4.4,0,0,17036,54.3,37449
top_14_release base,shale_ldc,6_final (signoff --only slack clocks electrical),-76.7,,-33.7,0,,116423,,
top_14_release eco,shale_ldc,eco 6_final (signoff),-2351.9,-164500,-6.1,0,0,116423,65.6,29223
top_15_release trial,shale_ldc,second hold session with a fresh global route on run 14's route-session database (signoff --only slack clocks electrical routing),-52.7,,-15.0,0,,116423,,
top_16_release base,shale_ldc,6_final (signoff --only slack clocks electrical routing),0.5,,-61.1,0,,116423,,
top_17_release eco,shale_ldc,"eco 6_final (signoff; make signoff on run 16's build stopped in the second hold session, resumed by make top-eco-rehold)",-18.7,-18.7,-2.9,,,116423,,
top_18_release eco,shale_ldc,eco 6_final (signoff; make signoff end to end on run 17's build),-18.7,-18.7,-2.9,0,0,116423,,
top_19_release eco,shale_ldc,eco 6_final (signoff; make signoff end to end on run 18's build),6.9,0,0.1,0,0,116423,,
top_20_release partition,ldc_partition,eco 6_final (signoff; make signoff from a clean checkout),16.5,0.0,4.4,0,0,17036,54.3,37449
top_20_release eco,shale_ldc,eco 6_final (signoff; make signoff from a clean checkout),3.7,0.0,0.8,0,0,116423,,
top_20_release flat,shale_ldc,eco 6_final flat with the partitions' netlists (own check),-152.1,-1079.1,-10.8,,,116423,,
top_20_release mend,shale_ldc,mend session trial on the second hold session's database (stopped on DRT-1231),,,,,,116423,,
top_eco_move_trial routed_leg,shale_ldc,"ECO trial on top run 20's routed base: pins and leg moved, whole top routed again (clock checks only)",,,,0,0,116423,,
top_21_partial partition,ldc_partition,eco 6_final (signoff; as in run 20),16.5,0.0,4.4,0,0,17036,54.3,37449
top_21_partial base,shale_ldc,base 6_final (new views; before repair; stopped in the repair stage's hold session),-2546.2,-99110.5,-1196.6,0,0,116423,,
top_21_partial third,shale_ldc,5_1_grt with leaves split in the tree step (overflow 9; stopped on GRT-0116),,,,9,,116423,,
top_22 route,shale_ldc,repair stage route session on run 21's base after 8529 first-session hold buffers (commit 75c296a),-546.0,-4054.6,,0,0,116423,,
top_23 partition,ldc_partition,eco 6_final (views as in run 21),,,,0,0,17036,,
top_23 base,shale_ldc,base 6_final (before repair),-2588.2,-67208.0,,0,0,116423,,
top_23 route,shale_ldc,repair stage route session on global routes (commit 0aa041c),-175.0,-2370.4,,0,0,116423,,
top_23 rehold,shale_ldc,rehold session after hold repair and a fresh global route (stopped in detailed route at 208 violations after 16 passes),,,-82.9,41,,116423,,
top_24 partition,ldc_partition,eco 6_final (views as in runs 21 and 23),,,,0,0,17036,,
top_24 base,shale_ldc,base 6_final (before repair; die 722.142 x 167.94 um),-112.2,-3364.6,-42.9,0,0,120316,,
top_24 route,shale_ldc,repair stage route session routed and extracted (commit 6c10b04),6.4,0.0,,0,0,120316,,
top_24 final,shale_ldc,repair stage 6_final after the rehold session and last repairs (commit 938f71a; sign-off),0.4,0.0,-5.3,0,,120316,,
top_26 partition,ldc_partition,base 6_final (this RTL; first sign-off at commit f3ce3b7),0.4,0.0,-2.5,0,0,17036,56.3,40029
top_26 partition eco,ldc_partition,eco 6_final after the last repairs of commit 0bcbb9f (second sign-off),,,-0.5,0,,17036,56.3,
top_27 partition repair,ldc_partition,eco_partition_route.tcl on run 26's routed partition (commit 495bdf7; 628 router violations after its second pass; stopped),,,,,628,17036,,
top_27 base,shale_ldc,base 6_final routed (commit 008078f; partition views of run 26),-101.5,-1721.6,-79.7,0,0,120316,63,
top_27 route,shale_ldc,repair stage route session repair on fresh global routes (stopped on GRT-0229 after 440 iterations),-62.7,,,,,120316,,
top_27 route 2,shale_ldc,repair stage route session at commit bb9410a: repair on fresh global routes capped at 300 iterations then detailed route,-79.5,-596.6,,,0,120316,,
top_27 rehold 2,shale_ldc,repair stage hold session on the route session's extracted wiring (stopped in its repair at -36.3 ps),,,-80.4,,,120316,,
top_28 partition,ldc_partition,sign-off of the final partition (commit 018f171; grid pair at the SRAM row ends; hold margin 14 ps; slew margin 30%),10.8,0,3.9,0,0,17036,57.3,42303
top_29 route,shale_ldc,repair stage route session repair on fresh global routes (clock on M5 to M7; base ended at global route),1.7,0,,0,,120316,,
top_29 rehold,shale_ldc,repair stage hold session on the route session's extracted wiring (before repair; +20.0 ps after 77 hold buffers),,,-60.2,,0,120316,,
top_29 final,shale_ldc,sign-off of the final top (commit 6c2928a; partition views of run 26),0.06,0,1.7,0,0,120316,63.6,31341
top_30 base,shale_ldc,base global route on top run 28's partition views (commit 168882e; repair stage not run),,,,0,,120316,,
top_31 base,shale_ldc,base global route on top run 28's partition views with M7 straps every 5.4 um (commit 21f9ad2),,,,0,,120316,,
top_31 route,shale_ldc,repair stage route session's repair on global routes (stopped at u_partition3/mram_rdata[127]; detailed route 0 violations),-53.1,-2080.7,,0,0,120316,,
top_32 final,shale_ldc,sign-off of the final top (commits bfc21ef and cba5cfc; SLVT clock buffers; partition views of run 28),-79.4,-545.5,2.2,0,0,120316,63.8,32653
top_33 reroute,shale_ldc,repair stage reroute session setup repair on fresh global routes (commit 549b484's top flow; top run 32's build and route session),-38.1,-235.3,,0,,120316,,
top_33 final,shale_ldc,last repairs on the reroute session's extraction (own timing; not signed off),-79.9,-520.5,3.8,0,0,120316,,
top_33 trial event log,shale_ldc,trial: top run 31's floorplan placed with the event log's region (6 threads); ideal clocks and placement estimates at SS,-57.0,-109.5,,,,120316,,
top_33 trial event log tree,shale_ldc,trial: the same after the tree's repair,-32.3,-458.8,,0,,120316,,
top_34 trial all xp,ldc_partition,trial: synthesis with every *xp* cell but HB (3 threads) 3_5_place_dp; floorplan check below 50%,-13.6,-20.5,,,,17036,49.8,
top_34 partition,ldc_partition,sign-off of the final partition (commit 159a1c2 flow; small *xp* cells; HB hold cells at 12 ps),18.2,0,8.0,0,0,17036,53.7,39404
top_35 reroute,shale_ldc,repair stage reroute session setup repair on fresh global routes after 2690 hold buffers (commit 4eb7442; not finished),-48.7,-15400,,0,,120316,,
top_36 trial tree,shale_ldc,trial: commit 89ef35b's flow to the tree (3 threads) with partition views from a clock-tree database; tree builder alone; mram read data at SS on placement estimates,-7.7,,,,,120316,,
top_36 trial chains,shale_ldc,trial: the same with the partitions' clock chains and the post-tree repair,46.0,,,,,120316,,
top_36 partition,ldc_partition,sign-off of the final partition (flow of commit 159a1c2 at 89ef35b; the same as top run 34's),18.2,0,8.0,0,0,17036,53.7,39404
top_36,shale_ldc,sign-off of the repair stage's database (partitions' clock chains; commit 4cd69ca),9.0,0,10.3,0,0,120316,63.9,32110
