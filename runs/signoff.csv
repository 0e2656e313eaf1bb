name,figure,value
are_tile,bench_elements_per_cycle,64
are_tile,bench_latency_cycles,13
are_tile,cell_area_um2,6490.59
are_tile,core_area_um2,9887.47
are_tile,die_area_um2,10107.8
are_tile,excepted_endpoints,0
are_tile,exceptions,3
are_tile,hold_slack_ns,0.001153
are_tile,period_ns,1
are_tile,power_mw,21.9878
are_tile,setup_slack_ns,0.004284
are_tile,synth_cells,36960
are_tile,timed_endpoints,36292
are_tile,wire_length_um,219731
are_top,bench_elements_per_cycle,64
are_top,bench_latency_cycles,13
are_top,cell_area_um2,14632.2
are_top,core_area_um2,483479
are_top,die_area_um2,485073
are_top,excepted_endpoints,984
are_top,exceptions,21
are_top,hold_slack_ns,-0.264654
are_top,max_delays_ns,1
are_top,period_ns,1
are_top,power_mw,585.998
are_top,setup_slack_ns,-0.435435
are_top,synth_cells,34125
are_top,timed_endpoints,91859
are_top,wire_length_um,3.43932e+06
