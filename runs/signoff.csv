name,figure,value
bdp_tile,bench_job_cycles,4578
bdp_tile,cell_area_um2,11102.3
bdp_tile,core_area_um2,15651.9
bdp_tile,die_area_um2,16208.3
bdp_tile,excepted_endpoints,0
bdp_tile,exceptions,4
bdp_tile,hold_slack_ns,0.004827
bdp_tile,period_ns,0.74
bdp_tile,power_mw,42.1944
bdp_tile,setup_slack_ns,0.01684
bdp_tile,synth_cells,60371
bdp_tile,timed_endpoints,53784
bdp_tile,wire_length_um,391727
