name,figure,value
apurimac,bench_close_to_window_cycles,41
apurimac,bench_line_cycles,518
apurimac,bench_queue_rmw_cycles,5
apurimac,cell_area_um2,1.48427e+06
apurimac,core_area_um2,4.95441e+06
apurimac,die_area_um2,8.35586e+06
apurimac,excepted_endpoints,20032
apurimac,exceptions,20
apurimac,hold_slack_ns,0.117061
apurimac,max_delays_ns,46.998
apurimac,multicycles,-1
apurimac,period_ns,6.998
apurimac,power_mw,58.2476
apurimac,setup_slack_ns,0.245666
apurimac,synth_cells,53337
apurimac,timed_endpoints,72380
apurimac,wire_length_um,4.76395e+06
