name,figure,value
apurimac,bench_close_to_window_cycles,41
apurimac,bench_line_cycles,517
apurimac,bench_queue_rmw_cycles,5
apurimac,cell_area_um2,1.47557e+06
apurimac,core_area_um2,4.69922e+06
apurimac,die_area_um2,8.35586e+06
apurimac,excepted_endpoints,19856
apurimac,exceptions,20
apurimac,hold_slack_ns,0.118114
apurimac,max_delays_ns,46.998
apurimac,multicycles,-1
apurimac,period_ns,6.998
apurimac,power_mw,58.1393
apurimac,setup_slack_ns,0.213794
apurimac,synth_cells,52958
apurimac,timed_endpoints,71842
apurimac,wire_length_um,4.76767e+06
