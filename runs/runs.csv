run,date,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells
tile_place_taps_released,2026-12-23,1d60a94,place,11.6,0,-9.7,7,-,10472.8,63241
tile_place_ports_free,2026-12-23,349e042,place,13.3,0,-7.7,1,-,10316.9,62526
tile_place_ports_pinned,2026-12-23,349e042,place,9.1,0,-7.6,1,-,10344.1,62837
top_legalize_channel_partial,2026-12-23,349e042,legalize,-,-,-,-,-,-,-
top_place_channel_soft,2026-12-23,349e042,place,-26.5,-26.5,29.8,0,-,5283.3,30946
top_place_first,2026-12-23,349e042,place,9.4,0,29.9,1,-,5277.9,30893
tile_place_dcb6234,2026-12-23,dcb6234,place,4.8,0,-7.1,8,-,10583.4,64304
top_place_dcb6234,2026-12-23,dcb6234,place,-31.0,-52.5,33.4,0,-,5316.5,31383
