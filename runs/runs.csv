run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells
engine_place_1,ldpc_engine,place,34.6,0.0,,0,,5405.0,35321
edge_place_1,ldpc_edge,place,53.1,0.0,,0,,1200.0,8533
synthesis_1,ldpc_engine,synth,4.0,,,,,6042.1,31854
synthesis_1,ldpc_edge,synth,1.0,,,,,1800.1,7452
synthesis_1,ldpc_top,synth,22.0,,,,,2155.0,14052
top_place_1,ldpc_top,place,71.5,0.0,,0,,2868.3,18870
engine_place_2,ldpc_engine,place,18.0,0.0,,0,,5327.9,34642
edge_place_2,ldpc_edge,place,54.3,0.0,,0,,1199.5,8542
engine_route_1,ldpc_engine,signoff,43.5,0.0,8.7,0,0,5756.4,39278
engine_route_2,ldpc_engine,route,26.9,0.0,9.6,0,0,5807.3,39581
edge_route_1,ldpc_edge,signoff,46.1,0.0,12.0,0,0,1339.4,9893
engine_route_3,ldpc_engine,signoff,44.1,0.0,10.2,0,0,5837.3,40270
top_route_1,ldpc_top,signoff,118.5,0.0,11.8,3,205,3104.6,22452
top_route_2,ldpc_top,signoff,168.6,0.0,11.1,3,0,2890.1,19896
top_route_3,ldpc_top,route,150.0,0.0,11.1,4,,3115.7,22584
top_route_4,ldpc_top,signoff,162.4,0.0,6.2,2,0,2804.9,18798
engine_route_4,ldpc_engine,signoff,46.0,0.0,9.8,0,0,5780.4,39571
ldpc_top_reduced_1,ldpc_top_reduced,signoff,158.8,0.0,6.2,3,0,2810.1,18839
synthesis_2,ldpc_engine,synth,4.0,,,,,6352.1,34590
synthesis_2,ldpc_edge,synth,1.0,,,,,1834.7,7736
synthesis_2,ldpc_top,synth,20.0,,,,,2157.4,14068
edge_route_2,ldpc_edge,signoff,45.5,0.0,9.0,0,0,1380.6,10226
engine_route_5,ldpc_engine,signoff,35.3,0.0,8.0,0,0,6194.4,43050
top_route_5,ldpc_top,signoff,147.8,0.0,8.1,7,0,2814.6,19014
ldpc_top_reduced_2,ldpc_top_reduced,signoff,62.5,0.0,8.1,,0,2814.7,19014
engine_route_6,ldpc_engine,signoff,30.4,0.0,10.3,73,0,6208.3,43173
edge_route_3,ldpc_edge,signoff,44.8,0.0,10.0,0,0,1382.7,10258
top_route_6,ldpc_top,signoff,149.0,0.0,10.5,54,0,2785.4,18649
ldpc_top_reduced_3,ldpc_top_reduced,signoff,143.6,0.0,9.9,13,0,2790.6,18681
top_route_7,ldpc_top,signoff,149.2,0.0,10.5,54,0,2785.3,18648
ldpc_top_reduced_4,ldpc_top_reduced,signoff,144.0,0.0,9.9,13,0,2790.6,18681
snapshot_1,ldpc_top_snapshot,route,100.4,0.0,11.1,416,,,
snapshot_1,ldpc_top_reduced_snapshot,route,139.4,0.0,11.3,,,,
snapshot_2,ldpc_top_snapshot,route,127.8,0.0,11.3,246,,,
snapshot_2,ldpc_top_reduced_snapshot,signoff,117.3,0.0,2.3,751,0,2940.8,
snapshot_3,ldpc_top_snapshot,signoff,182.8,0.0,9.7,19,,,
snapshot_3,ldpc_top_reduced_snapshot,signoff,167.5,0.0,9.9,39,,,
snapshot_4,ldpc_top_snapshot,signoff,161.1,0.0,9.5,1,0,2935.5,19766
snapshot_4,ldpc_top_reduced_snapshot,signoff,152.7,0.0,9.9,26,0,2940.2,19795
metal_1,ldpc_top_metal,route neighbours free,111.0,0.0,11.3,,0,2935.4,19766
metal_1,ldpc_top_reduced_metal,route neighbours free,85.1,0.0,11.2,,0,2940.2,19795
metal_1,ldpc_top_metal,route neighbours held,66.6,0.0,11.3,,0,2935.4,19766
metal_1,ldpc_top_reduced_metal,route neighbours held,53.7,0.0,11.1,,0,2940.2,19795
metal_1,ldpc_top_metal,route,118.2,0.0,11.3,,0,2935.4,19766
metal_1,ldpc_top_reduced_metal,route,71.7,0.0,11.2,,0,2940.2,19795
metal_1,ldpc_top_metal,signoff,130.9,0.0,9.5,,0,2935.4,19766
metal_1,ldpc_top_reduced_metal,signoff,87.4,0.0,9.9,,0,2940.2,19795
reduced_metal_1,ldpc_top_reduced_metal,route,179.1,0.0,11.2,,0,2903.7,19457
reduced_metal_1,ldpc_top_reduced_metal,route trial base,44.0,0.0,11.2,,0,2950.7,19767
reduced_metal_1,ldpc_top_reduced_metal,signoff,190.8,0.0,1.7,,0,2903.7,19457
reduced_metal_1,ldpc_top_reduced_metal,signoff trial base,60.9,0.0,7.5,,,2950.7,19767
top_1_3_1,ldpc_top,route,171.3,0.0,11.2,,0,2941.6,19702
top_1_3_1,ldpc_top,signoff groups,178.0,0.0,7.7,,,2941.6,19702
top_1_3_1,ldpc_top_reduced,signoff groups,132.8,0.0,7.5,,,,19767
top_1_3_2,ldpc_top,place,90.9,0.0,,0,,,
top_1_3_2,ldpc_top,grt,122.6,0.0,-26.3,38,,2884.9,18889
top_1_3_2,ldpc_top,route,167.3,0.0,11.7,,0,2925.0,19401
top_1_3_2,ldpc_top,signoff,185.8,0.0,9.7,,0,2925.0,19401
release_1_3_1,ldpc_engine,signoff,30.4,0.0,10.3,,0,6208.3,43173
release_1_3_1,ldpc_edge,signoff,44.8,0.0,10.0,,0,1382.7,10258
release_1_3_1,ldpc_top,signoff,185.8,0.0,9.7,,0,2925.0,19401
release_1_3_1,ldpc_top_reduced,signoff,142.8,0.0,8.2,,0,2927.2,19426
release_1_3_1,ldpc_top_reduced_metal,signoff failed,142.8,0.0,8.2,,0,2927.2,19426
release_1_3_2,ldpc_engine,signoff,30.4,0.0,10.3,,0,6208.3,43173
release_1_3_2,ldpc_edge,signoff,44.8,0.0,10.0,,0,1382.7,10258
release_1_3_2,ldpc_top,signoff,185.8,0.0,9.7,,0,2925.0,19401
release_1_3_2,ldpc_top_reduced,signoff,142.8,0.0,8.2,,0,2927.2,19426
release_1_3_2,ldpc_top_reduced_metal,signoff,142.8,0.0,8.2,,0,2927.2,19426
macro_clock_gates_1,ldpc_engine,cts,16.2,0.0,10.0,,,6101.0,41773
macro_clock_gates_1,ldpc_engine,route,19.0,0.0,9.3,,0,6219.5,43190
macro_clock_gates_1,ldpc_edge,cts,25.0,0.0,10.0,,,1383.4,10288
macro_clock_gates_1,ldpc_edge,route,21.5,0.0,11.2,,0,1401.4,10424
clock_tree_power_1_before,ldpc_engine,route,19.0,0.0,9.3,,0,6219.5,43190
clock_tree_power_1_before,ldpc_edge,route,15.8,0.0,11.0,,0,1391.9,10234
clock_tree_power_1_buffers,ldpc_engine,cts,15.7,0.0,10.0,,,6191.6,43028
clock_tree_power_1_leaf40,ldpc_engine,cts,3.6,0.0,9.9,,,6051.5,41381
clock_tree_power_1_leaf40,ldpc_edge,cts,17.0,0.0,10.0,,,1380.0,10213
clock_tree_power_1,ldpc_engine,cts,19.3,0.0,10.0,,,6061.6,41415
clock_tree_power_1,ldpc_engine,route,28.6,0.0,9.9,,0,6172.3,42631
clock_tree_power_1,ldpc_edge,cts,27.7,0.0,10.0,,,1366.6,10077
clock_tree_power_1,ldpc_edge,route,35.5,0.0,11.1,,0,1392.0,10307
power_recovery,ldpc_engine,signoff,28.3,0.0,8.8,,0,6176.6,42894
power_recovery,ldpc_edge,signoff,26.2,0.0,11.3,,0,1388.4,10260
power_recovery,ldpc_top,signoff,168.7,0.0,10.6,,0,2986.7,20233
power_recovery,ldpc_top_reduced,signoff,119.1,0.0,5.1,,0,2987.3,20237
power_recovery,ldpc_top_reduced_metal,signoff,119.1,0.0,5.1,,0,2987.3,20237
release_1_3_3,ldpc_engine,signoff,28.3,0.0,8.8,,0,6176.6,42894
release_1_3_3,ldpc_edge,signoff,26.2,0.0,11.3,,0,1388.4,10260
release_1_3_3,ldpc_top,signoff,168.7,0.0,10.6,,0,2986.7,20233
release_1_3_3,ldpc_top_reduced,signoff,119.1,0.0,5.1,,0,2987.3,20237
release_1_3_3,ldpc_top_reduced_metal,signoff,119.1,0.0,5.1,,0,2987.3,20237
speed_grade_place_1,ldpc_engine,place,16.7,0.0,,0,,5690.8,37329
speed_grade_place_1,ldpc_edge,place,4.8,0.0,,0,,1179.0,8038
speed_grade_place_1,ldpc_top,place,62.5,0.0,,0,,,18594
speed_grade_route_1,ldpc_engine,route,-3.8,-3.8,10.6,82,0,6180.5,42584
speed_grade_route_1,ldpc_edge,route,36.2,0.0,11.1,2,0,1383.5,10314
speed_grade_route_1,ldpc_top,route,89.7,0.0,11.6,,0,2950.1,19527
speed_grade_route_1,ldpc_top_reduced,route,95.3,0.0,11.6,,0,,19611
speed_grade_route_2,ldpc_engine,route,12.9,0.0,10.6,82,0,6180.5,42582
speed_grade_route_2,ldpc_edge,route,36.2,0.0,11.1,2,0,1383.5,10314
speed_grade_route_2,ldpc_top,route,100.7,0.0,11.1,32,0,2982.3,19838
speed_grade_route_2,ldpc_top_reduced,route,100.1,0.0,11.2,17,0,2984.6,19840
speed_grade_signoff,ldpc_engine,signoff,18.4,0.0,8.3,,0,6180.5,42582
speed_grade_signoff,ldpc_edge,signoff,38.6,0.0,9.4,,0,1383.5,10314
speed_grade_signoff,ldpc_top,signoff,103.3,0.0,10.7,,0,2982.3,19838
speed_grade_signoff,ldpc_top_reduced,signoff,97.7,0.0,10.7,,0,2984.6,19840
speed_grade_signoff,ldpc_top_reduced_metal,signoff,97.7,0.0,10.7,,0,2984.6,19840
register_handshake_route_1,ldpc_top,route,114.0,0.0,10.9,26,0,2940.5,19558
register_handshake_route_1,ldpc_top_reduced,route,109.0,0.0,10.9,12,0,2940.9,19559
release_1_5_1,ldpc_engine,signoff,18.4,0.0,8.3,,0,6180.5,42582
release_1_5_1,ldpc_edge,signoff,38.6,0.0,9.4,,0,1383.5,10314
release_1_5_1,ldpc_top,signoff,133.0,0.0,9.0,,0,2940.5,19558
release_1_5_1,ldpc_top_reduced,signoff,131.8,0.0,8.8,,0,2940.9,19559
release_1_5_1,ldpc_top_reduced_metal,signoff,131.8,0.0,8.8,,0,2940.9,19559
