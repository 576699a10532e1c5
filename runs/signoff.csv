name,figure,value
tam_tile,bench_broadcast_shifts_per_clock,8
tam_tile,bench_direct_shifts_per_clock,4
tam_tile,cell_area_um2,3740.11
tam_tile,core_area_um2,6565.2
tam_tile,die_area_um2,6602.29
tam_tile,excepted_endpoints,0
tam_tile,exceptions,2
tam_tile,hold_slack_ns,0.002437
tam_tile,period_ns,1
tam_tile,power_mw,11.2255
tam_tile,setup_slack_ns,0.014002
tam_tile,synth_cells,22236
tam_tile,timed_endpoints,21340
tam_tile,wire_length_um,186684
tam_top,bench_broadcast_shifts_per_clock,8
tam_top,bench_direct_shifts_per_clock,4
tam_top,cell_area_um2,10228.8
tam_top,core_area_um2,102606
tam_top,die_area_um2,104884
tam_top,excepted_endpoints,8
tam_top,exceptions,6
tam_top,hold_slack_ns,0.003634
tam_top,max_delays_ns,11
tam_top,period_ns,1
tam_top,power_mw,125.844
tam_top,setup_slack_ns,0.005011
tam_top,synth_cells,54287
tam_top,timed_endpoints,47458
tam_top,wire_length_um,1.19634e+06
