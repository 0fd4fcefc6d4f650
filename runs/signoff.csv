name,figure,value
apurimac,bench_close_to_window_cycles,41
apurimac,bench_line_cycles,517
apurimac,bench_queue_rmw_cycles,5
apurimac,cell_area_um2,1.13027e+06
apurimac,core_area_um2,4.69922e+06
apurimac,die_area_um2,8.35586e+06
apurimac,excepted_endpoints,14444
apurimac,exceptions,20
apurimac,hold_slack_ns,0.128818
apurimac,max_delays_ns,46.998
apurimac,multicycles,-1
apurimac,period_ns,6.998
apurimac,power_mw,87.6794
apurimac,setup_slack_ns,0.519982
apurimac,synth_cells,53684
apurimac,timed_endpoints,55010
apurimac,wire_length_um,3.68621e+06
