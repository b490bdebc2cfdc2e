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
