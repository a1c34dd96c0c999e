run,date,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells
01_trial_synthesis,2026-12-24,synthesis (ideal wires),-188.8,-81601.1,,,,9648.0,68874
02_placement_run1,2026-12-24,detailed placement,-357.6,-192083.9,1.0,0.100,,9488,55987
02_placement_run2,2026-12-24,detailed placement,-357.6,-192083.9,-9.0,0.100,,9488,55987
06_branch_repaired_placement,2026-12-24,placement repair,-19.3,-74.3,2.3,0.195,,9794,59486
12_clock_tree,2026-12-24,partition clock tree and repair (SS func),-80.7,-10550.3,19.8,,,10055,69536
12_clock_tree,2026-12-24,partition global route and repair,-96.5,-13556.4,9.5,0,,10531,76019
14_partition_detailed_route,2026-12-24,partition routed and finished (sign-off SS func),-78.1,-7816.0,-1.4,0,10390,10547,73400
top_05_clock_tree,2026-12-24,top routed and finished (flow report),-141.9,-7723.3,-425.8,0,9972,134146,
15_partition_srams_on_track,2026-12-25,partition global route and repair (SRAMs on track),-99.9,,,0,,10926,
15_partition_srams_on_track,2026-12-25,partition detailed routing after pass 2 (stopped in pass 3),,,,,2042,,
top_06_signoff,2026-12-25,top sign-off (func; setup SS; hold FF),-141.9,-7723.0,-109.9,,3481,,
15_partition_srams_on_track,2026-12-25,partition routed and finished (flow report SS),-87.2,-6835.6,6.7,0,0,9755,81278
top_07_tree_stage,2026-12-25,top tree stage and repair on routed partition views (flow SS),10.8,,0.05,,,,
top_07_tree_stage,2026-12-25,top global route and repair (flow report),-52.7,-1255.5,-95.5,0,,134857,43277
top_07_tree_stage,2026-12-25,top detailed routing after pass 4 (in progress),,,,,248,,
17_partition_signoff,2026-12-25,partition sign-off (func; setup SS; hold FF),-87.2,-6836.0,3.9,0,0,9673,
top_08_routed_top,2026-12-25,top detailed routing and finish (flow report; setup SS hold FF),-154.3,-11735.0,-47.9,,3,134857,43277
18_partition_rebuild,2026-12-25,partition tree stage and repair (flow SS; hold FF),-66.4,,18.1,,,,
18_partition_rebuild,2026-12-25,partition global route and repair (flow SS; hold FF),-83.1,-15139.4,5.2,0,,,
top_09_north_spine,2026-12-25,top tree stage trial with north spine (flow SS; hold FF),0.2,,0.0,,,,
top_09_north_spine,2026-12-25,top committed tree stage trial (flow SS; hold FF),0.8,,0.0,,,,
18_partition_rebuild,2026-12-25,partition routed and finished (flow report SS; hold FF),-80.7,-11017.8,6.1,0,0,9941,83530
18_partition_rebuild,2026-12-25,partition sign-off (func; setup SS; hold FF),-80.7,-11020.0,5.7,0,0,9859,
top_09_north_spine,2026-12-25,top on the rebuilt partition: global route and repair (flow SS; hold FF),-28.8,-55.1,0.0,0,,,
top_10_signoff,2026-12-26,top routed and finished on the rebuilt partition (flow report SS),-50.6,-1203.6,,0,1,,
top_10_signoff,2026-12-26,top sign-off (func; setup SS; hold FF),-50.6,-1200.0,-69.0,0,1,2730.8,18758
20_partition_clock_eco,2026-12-26,partition clock ECO with hold repair at 10 ps (estimate after edits; stopped in detailed route),-75.8,,10.0,,725,,
22_partition_clock_estimate_trial,2026-12-26,partition tree stage with the M5 clock estimate (flow SS; hold FF),-52.8,,1.6,,,,
22_partition_clock_estimate_trial,2026-12-26,partition global route with the M5 clock estimate (stopped with overflow),,,,23,,,
23_partition_closure_build,2026-12-26,partition tree stage with chains by group and gates cloned by site (flow SS; hold FF),-45.7,,19.8,,,,
23_partition_closure_build,2026-12-26,partition global route and repair (flow report SS; hold FF),-213.9,-21790.5,-12.6,0,,,
23_partition_closure_build,2026-12-26,partition routed and finished (flow report SS; hold FF),-139.5,-17142.1,,0,0,,73763
23_partition_closure_build,2026-12-26,partition sign-off (func; setup SS; hold FF),-139.5,-17140.0,4.0,0,0,9563.2,
top_11_trial_on_closure_partition,2026-12-26,top global route on the closure partition's early views (flow SS; hold FF),5.37,0.0,,0,,,
top_11_trial_on_closure_partition,2026-12-26,top global route on the closure partition's routed views (flow SS; hold FF),1.97,0.0,,0,,,
23_partition_closure_build,2026-12-26,partition ECO routed and finished (flow report SS; hold FF),-56.2,-2310.6,,0,0,,74102
top_11_trial_on_closure_partition,2026-12-26,top global route on the views of the partition's ECO (flow SS; hold FF),8.58,0.0,-2.79,0,,,
23_partition_closure_build,2026-12-26,partition ECO sign-off (func; setup SS; hold FF),-56.2,-2311.0,4.7,0,0,9625.6,74102
24_partition_logic_fix,2026-12-26,partition synthesized netlist on the changed RTL (ideal wires SS; before -14.7 ps with 22 failing),20.9,0.0,,,,8901.2,62370
25_partition_rebuild_on_logic_fix,2026-12-26,partition global route on the changed RTL (flow SS; hold FF),-21.2,-606.1,-2.1,0,,,
top_12_routed_on_closure_partition,2026-12-26,top routed on the views of build/branch_s9's ECO (flow finish report; both corners),-38.9,-45.6,,,1,,
26_solve_time,2026-12-26,solver unit test on the RTL (make solver-test; worst iteration wall cycles at MAC_CELLS 1),,,,,,,
25_partition_rebuild_on_logic_fix,2026-12-26,partition routed and finished on the changed RTL (flow report SS; hold FF),-25.0,-1307.2,-1.9,0,0,,
25_partition_rebuild_on_logic_fix,2026-12-26,partition routed base sign-off on the changed RTL (func; setup SS; hold FF),-25.0,-1307.0,-1.1,0,0,9395.2,
25_partition_rebuild_on_logic_fix,2026-12-26,partition ECO routed and finished (flow finish report SS),3.8,0.0,,0,0,,
25_partition_rebuild_on_logic_fix,2026-12-26,partition ECO sign-off SIGNOFF PASS (func; setup SS; hold FF),3.8,0.0,9.9,0,0,9397.2,
top_13_top_on_final_partition,2026-12-26,top global route on the final partition's views (flow; after repair),0.3,0.0,0.0,0,,,
top_13_top_on_final_partition,2026-12-26,top routed base sign-off on the final partition (func; setup SS; hold FF; not recorded),-36.6,-675.2,-23.3,,0,,
top_13_top_on_final_partition,2026-12-26,top hold ECO setup pass trial on the routed base (func SS; own session),0.7,0.0,,,,,
top_14_eco_clock_slew_hold,2026-12-27,top hold ECO with the kit's clock gate Liberty (route; 34 nets open; sign-off stopped after LVS; not recorded),-680.2,,-4.2,,6,,
top_14_eco_clock_slew_hold,2026-12-27,top hold ECO routed (flow; detailed route after 17 passes),,,,,0,,
top_14_eco_clock_slew_hold,2026-12-27,top hold ECO sign-off (func; setup SS; hold FF),-63.0,-126.4,-4.4,,,,
top_14_eco_clock_slew_hold,2026-12-27,top hold ECO sign-off SIGNOFF OPEN (27 passed; pending: setup SS, hold FF, slew SS),-63.0,-126.4,-4.4,,0,2565.3,
28_rtl_repairs,2026-12-27,partition placement repair (RTL 2ec0c2e),-2.1,-9.1,0.1,,,9705.1,
28_rtl_repairs,2026-12-27,partition clock tree (setup SS; hold before routing's repair),-74.0,-13479.4,-279.5,,,9987.1,
28_rtl_repairs,2026-12-27,partition global route,-14.6,-20.8,-24.0,0,,10474.9,
28_rtl_repairs,2026-12-27,top detailed placement on the partition's clock tree views (RTL 2ec0c2e; ideal clocks),58.5,0.0,2.7,,,133772,
28_rtl_repairs,2026-12-28,partition routed base (flow's finish report; detailed route 58 min; 0 violations),-6.0,-6.0,-18.4,,0,,
28_rtl_repairs,2026-12-28,partition clock ECO (flow's finish report; final database),8.0,0.0,4.6,,0,,
28_rtl_repairs,2026-12-28,partition sign-off SIGNOFF PASS (28 passed; setup SS; hold FF),8.0,0.0,5.7,,0,9232.1,62205
28_rtl_repairs,2026-12-28,top global route on the routed partition's views,25.0,0.0,-1.7,0,,,
28_rtl_repairs,2026-12-28,top routed base (flow's finish report; detailed route 1 h 30 min; 1 M3 spacing violation left),2.6,0.0,-13.7,,1,,
28_rtl_repairs,2026-12-28,top hold ECO (flow's finish report; route 0 violations),14.3,0.0,2.8,,0,,
28_rtl_repairs,2026-12-28,top hold ECO with a functional pass at SS (trial; sign-off's timing checks; hold SS),13.9,0.0,-10.0,,0,,
28_rtl_repairs,2026-12-28,top sign-off SIGNOFF FAIL (28 passed; failed: slack, hold func SS/TT/FF; hold ECO without the SS pass),14.3,0.0,-26.0,,0,2498.1,10778
top_16_clock_balance_repaired_rtl,2026-12-28,top hold ECO at c70a79d (flow's finish report; route 0 violations),15.6,0.0,3.3,,0,2511.3,16545
top_16_clock_balance_repaired_rtl,2026-12-28,top sign-off SIGNOFF PASS (29 passed; hold shift FF),15.6,0.0,1.1,,0,2511.3,10778
top_16_clock_balance_repaired_rtl,2026-12-28,flat timing of top and partitions (func SS setup; hold func FF and shift FF),8.0,0.0,4.7,,,,
29_correlator_block_exponent,2026-12-28,partition routed base on fbaa9ec with the new tree stage (flow's finish report),-29.9,-1199.4,,,0,,
29_correlator_block_exponent,2026-12-28,partition ECO on that base (flow's finish report),-15.7,-178.9,,,0,10485,
29_correlator_block_exponent,2026-12-28,partition sign-off SIGNOFF FAIL on slack (27 passed; setup func SS; hold func FF),-15.7,-178.9,7.1,,0,9575.8,62557
30_level_fall_and_cg_paths,2026-12-29,partition tree stage on 6ebaff9 (flow's 4_1_cts log after repair; endpoint TNS),-46.2,-1746.4,19.0,,,,
30_level_fall_and_cg_paths,2026-12-29,partition routed base on 6ebaff9 (flow's finish report),-28.4,-54.4,,,0,,
31_partition_vt_eco_and_top,2026-12-29,partition clock ECO on 6ebaff9 (flow's finish report),-2.53,-2.89,1.75,,0,,
31_partition_vt_eco_and_top,2026-12-29,partition Vt ECO after it (flow's finish report; 9 swaps),2.36,0.0,1.75,,0,,
31_partition_vt_eco_and_top,2026-12-29,partition sign-off SIGNOFF PASS (28 passed; hold func FF),2.4,0.0,1.7,,0,9385.3,62447
31_partition_vt_eco_and_top,2026-12-29,top routed base on the new views (flow's finish report),-28.85,-219.7,,0,0,,
31_partition_vt_eco_and_top,2026-12-29,top hold ECO at 6785347 (flow's finish report; route 0 violations),12.55,0.0,,,0,,
31_partition_vt_eco_and_top,2026-12-29,top sign-off SIGNOFF PASS (29 passed; hold FF),12.5,0.0,0.4,,0,2564.3,10778
31_partition_vt_eco_and_top,2026-12-29,flat timing on that pair (hold at FF FAIL on cancel outputs; func and shift at SS pass),,,-8.5,,,,
31_partition_vt_eco_and_top,2026-12-29,hold40 trial: flat func FF (hold +0.2 ps); its sign-off FAIL on slack (hold shift FF -0.04 ps),266.0,0.0,0.2,,,,
32_clock_slew,2026-12-31,partition Vt ECO on c3dfcfc (flow's finish report; 9 swaps),2.14,0.0,4.75,,,,
32_clock_slew,2026-12-31,partition sign-off SIGNOFF PASS (28 passed; hold func FF),2.1,0.0,4.8,,0,,
33_level_fall_rule,2026-12-31,top trunk trial: tree stage and global route on early views of c3dfcfc (worst trunk pin 44.1 ps at SS),,,,,,,
33_level_fall_rule,2026-12-31,partition Vt ECO on 9fc23f9 (stopped: setup still negative after 68 swaps),-29.89,,8.09,,0,,
