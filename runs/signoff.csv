name,figure,value
are_tile,bench_elements_per_cycle,64
are_tile,bench_latency_cycles,13
are_tile,cell_area_um2,6476.93
are_tile,core_area_um2,9878.69
are_tile,die_area_um2,10098.9
are_tile,excepted_endpoints,0
are_tile,exceptions,4
are_tile,hold_slack_ns,0.000744
are_tile,period_ns,1
are_tile,power_mw,22.3095
are_tile,setup_slack_ns,-0.079088
are_tile,synth_cells,36837
are_tile,timed_endpoints,29098
are_tile,wire_length_um,218671
