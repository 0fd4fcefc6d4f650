name,figure,value
apurimac,bench_close_to_window_cycles,102
apurimac,bench_close_worst_cycles,103
apurimac,bench_line_cycles,518
apurimac,bench_queue_rmw_cycles,5
apurimac,cell_area_um2,1.31757e+06
apurimac,core_area_um2,5.14709e+06
apurimac,die_area_um2,8.60554e+06
apurimac,excepted_endpoints,19968
apurimac,exceptions,20
apurimac,hold_slack_ns,0.066881
apurimac,max_delays_ns,46.998
apurimac,multicycles,-1
apurimac,period_ns,6.998
apurimac,power_mw,53.6874
apurimac,setup_slack_ns,0.050322
apurimac,synth_cells,53556
apurimac,timed_endpoints,72198
apurimac,wire_length_um,4.83788e+06
