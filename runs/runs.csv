run,date,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells
tile_place_taps_released,2026-12-23,1d60a94,place,11.6,0,-9.7,7,-,10472.8,63241
tile_place_ports_free,2026-12-23,349e042,place,13.3,0,-7.7,1,-,10316.9,62526
tile_place_ports_pinned,2026-12-23,349e042,place,9.1,0,-7.6,1,-,10344.1,62837
top_legalize_channel_partial,2026-12-23,349e042,legalize,-,-,-,-,-,-,-
top_place_channel_soft,2026-12-23,349e042,place,-26.5,-26.5,29.8,0,-,5283.3,30946
top_place_first,2026-12-23,349e042,place,9.4,0,29.9,1,-,5277.9,30893
tile_place_dcb6234,2026-12-23,dcb6234,place,4.8,0,-7.1,8,-,10583.4,64304
top_place_dcb6234,2026-12-23,dcb6234,place,-31.0,-52.5,33.4,0,-,5316.5,31383
tile_first_pass_place,2026-12-24,21ea429,place,4.8,0.0,-7.1,8,-,10583.4,64304
tile_first_pass_cts,2026-12-24,21ea429,cts,7.3,0.0,10.0,-,-,10983.8,68317
tile_first_pass_grt,2026-12-24,21ea429,grt,12.2,0.0,10.0,5,-,11102.3,69608
tile_first_pass_final,2026-12-24,21ea429,final,14.5,0.0,5.7,23,0,11102.3,69608
top_first_pass_place,2026-12-24,21ea429,place,-86.3,-373.8,30.3,1,-,5285.5,31170
top_first_pass_cts,2026-12-24,21ea429,cts,-181.8,-2734.3,6.3,-,-,5592.1,34651
top_first_pass_grt,2026-12-24,21ea429,grt,-38.0,-251.4,10.7,6,-,6647.0,47285
top_first_pass_final,2026-12-24,21ea429,final,-2.5,-2.5,11.3,9,0,6687.0,47806
closure_1_tile2_final,2026-12-24,ac4b787,final,10.4,0,7.7,-,-,11121.3,69682
closure_1_top6_final,2026-12-24,109a8ef,final,-39.2,-169.8,5.3,-,-,6568.4,46243
closure_2_tile1_final,2026-12-24,eb453f6,final,0.3,0.0,7.0,324,0,12188.3,77244
closure_2_top1_final,2026-12-24,eb453f6,final,-7.4,-7.4,12.2,-,0,6654.8,47395
closure_2_top2_final,2026-12-24,1cf7410,final,1.6,0.0,10.2,-,0,6878.2,49810
closure_2_top3_final,2026-12-24,65be2e7,final,9.4,0.0,9.3,-,0,6879.0,49809
closure_2_top4_final,2026-12-24,54cd46b,final,10.7,0.0,6.9,-,0,6705.3,47606
closure_2_top5_final,2026-12-24,-,final,-6.9,-6.9,11.3,-,0,6759.0,47872
closure_2_tile_place,2026-12-24,54cd46b,place,1.5,0.0,-9.5,5,-,11519.4,70502
closure_2_tile_cts,2026-12-24,54cd46b,cts,7.0,0.0,10.0,-,-,11934.2,74619
closure_2_tile_grt,2026-12-24,54cd46b,grt,12.3,0.0,10.0,220,-,12067.9,75870
closure_2_tile_final,2026-12-24,54cd46b,final,8.4,0.0,7.6,229,0,12067.9,75870
closure_2_top_place,2026-12-24,760c092,place,-26.0,-132.4,14.7,1,-,5231.1,30224
closure_2_top_cts,2026-12-24,760c092,cts,-65.4,-5945.0,1.1,-,-,5484.2,32962
closure_2_top_grt,2026-12-24,760c092,grt,-19.2,-810.2,3.8,0,-,6412.4,44316
closure_2_top_final,2026-12-24,760c092,final,10.7,0.0,5.4,0,0,6455.2,44870
closure_3_top1_place,2026-12-25,d8bcd19,place,-9.3,-18.6,15.6,0,-,5224.0,30088
closure_3_top1_cts,2026-12-25,d8bcd19,cts,-70.4,-477.5,10.0,-,-,5543.3,33719
closure_3_top1_grt,2026-12-25,d8bcd19,grt,-33.7,-1324.7,0.8,2,-,6651.8,47024
closure_3_top1_final,2026-12-25,d8bcd19,final,10.5,0.0,6.9,2,0,6701.6,47676
closure_3_top_place,2026-12-25,b718486,place,-9.0,-33.7,15.6,1,-,5224.5,30087
closure_3_top_cts,2026-12-25,b718486,cts,-62.1,-2046.3,10.0,-,-,5631.6,34036
closure_3_top_grt,2026-12-25,b718486,grt,-24.6,-1238.0,10.0,0,-,6682.5,47365
closure_3_top_final,2026-12-25,b718486,final,3.7,0.0,7.2,0,0,6723.6,47900
closure_4_top_cts,2026-12-25,71ad30f,cts,-38.4,-223.7,10.0,-,-,5715.5,34813
closure_4_top_grt,2026-12-25,71ad30f,grt,-4.7,-14.7,10.1,2,-,6687.6,46856
closure_4_top_final,2026-12-25,71ad30f,final,10.4,0.0,9.8,0,0,6727.7,47366
closure_5_tile_place,2026-12-25,6575f4f,place,1.5,0.0,-9.5,5,-,11519.4,70502
closure_5_tile_cts,2026-12-25,6575f4f,cts,7.2,0.0,10.1,-,-,11785.2,72642
closure_5_tile_grt,2026-12-25,6575f4f,grt,13.1,0.0,10.4,327,-,11875.9,73253
closure_5_tile_final,2026-12-25,6575f4f,final,14.9,0.0,8.6,453,0,11875.9,73253
closure_5_top_place,2026-12-25,98646a2,place,-39.6,-169.8,14.6,0,-,5353.4,30193
closure_5_top_cts,2026-12-25,98646a2,cts,-83.0,-8237.5,3.0,-,-,5669.5,34496
closure_5_top_grt,2026-12-25,98646a2,grt,-58.2,-4625.3,10.1,0,-,6632.6,46097
closure_5_top_final,2026-12-25,98646a2,final,2.3,0.0,9.5,0,0,6654.1,46360
tile_area_reference,2026-12-25,c0387b6,synth,-172.7,-76097.3,-,-,-,10201.3,66550
tile_area_goal,2026-12-25,c0387b6,synth,-213.5,-93884.9,-,-,-,10167.7,66209
tile_area_tradeoff,2026-12-25,c0387b6,synth,-149.9,-22362.1,-,-,-,10145.9,64232
tile_area_registers,2026-12-25,c0387b6,synth,-204.9,-213262.4,-,-,-,9902.3,64781
bench_refbuf_word,2026-12-25,c0387b6,synth,-212.5,-97417.1,-,-,-,10505.5,70916
bench_refbuf_ungated,2026-12-25,c0387b6,synth,-307.7,-250318.0,-,-,-,10502.5,70440
closure_6_tile_place,2026-12-25,508ac4f,place,-0.2,-0.2,-8.8,6,-,11483.8,70132
closure_6_tile_cts,2026-12-25,508ac4f,cts,5.4,0.0,10.0,-,-,11786.2,72083
closure_6_tile_grt,2026-12-25,508ac4f,grt,12.8,0.0,10.0,187,-,11866.7,72710
closure_6_tile_final,2026-12-25,508ac4f,final,10.8,0.0,9.8,272,0,11866.7,72710
closure_6_top_place,2026-12-25,508ac4f,place,-7.9,-15.2,30.6,2,-,5292.3,30946
closure_6_top_cts,2026-12-25,508ac4f,cts,-49.0,-720.8,2.1,-,-,5870.5,37298
closure_6_top_grt,2026-12-25,508ac4f,grt,-32.0,-2696.9,12.0,5,-,6843.7,49049
closure_6_top_final,2026-12-25,508ac4f,final,10.6,0.0,10.8,2,0,6872.2,49402
closure_7_tile_place,2026-12-26,b1494ba,place,-0.2,-0.2,-8.8,6,-,11483.8,70132
closure_7_tile_cts,2026-12-26,b1494ba,cts,5.4,0.0,10.0,-,-,11786.2,72083
closure_7_tile_grt,2026-12-26,b1494ba,grt,12.8,0.0,10.0,187,-,11866.7,72710
closure_7_tile_final,2026-12-26,b1494ba,final,10.8,0.0,9.8,272,0,11866.7,72710
closure_7_top_place,2026-12-26,b1494ba,place,-9.8,-22.7,34.1,0,-,5270.0,30725
closure_7_top_cts,2026-12-26,b1494ba,cts,-51.4,-293.1,10.0,-,-,5934.8,36773
closure_7_top_grt,2026-12-26,b1494ba,grt,-34.0,-1162.5,10.8,18,-,6847.6,48303
closure_7_top_final,2026-12-26,b1494ba,final,10.5,0.0,10.6,23,0,6897.2,48957
