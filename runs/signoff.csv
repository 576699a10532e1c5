name,figure,value
tam_tile,bench_broadcast_shifts_per_clock,8
tam_tile,bench_direct_shifts_per_clock,4
tam_tile,cell_area_um2,3748.69
tam_tile,core_area_um2,6570.36
tam_tile,die_area_um2,6607.48
tam_tile,excepted_endpoints,0
tam_tile,exceptions,2
tam_tile,hold_slack_ns,0.001209
tam_tile,period_ns,1
tam_tile,power_mw,11.2152
tam_tile,setup_slack_ns,0.007328
tam_tile,synth_cells,22319
tam_tile,timed_endpoints,21336
tam_tile,wire_length_um,187931
