name,figure,value
bdp_tile,bench_job_cycles,4626
bdp_tile,cell_area_um2,11866.7
bdp_tile,core_area_um2,15651.9
bdp_tile,die_area_um2,16208.3
bdp_tile,excepted_endpoints,0
bdp_tile,exceptions,4
bdp_tile,hold_slack_ns,0.00965
bdp_tile,period_ns,0.74
bdp_tile,power_mw,43.9892
bdp_tile,setup_slack_ns,0.01772
bdp_tile,synth_cells,66298
bdp_tile,timed_endpoints,57330
bdp_tile,wire_length_um,427956
shiraz_bdp,bench_job_cycles,4626
shiraz_bdp,cell_area_um2,6897.24
shiraz_bdp,core_area_um2,262090
shiraz_bdp,die_area_um2,266653
shiraz_bdp,excepted_endpoints,256
shiraz_bdp,exceptions,14
shiraz_bdp,hold_slack_ns,0.008117
shiraz_bdp,max_delays_ns,0.74
shiraz_bdp,period_ns,0.74
shiraz_bdp,power_mw,459.489
shiraz_bdp,setup_slack_ns,0.008266
shiraz_bdp,synth_cells,22758
shiraz_bdp,timed_endpoints,43230
shiraz_bdp,wire_length_um,675547
