name,figure,value
tile,bench_cut_net_clocks,12
tile,bench_design_cycle_clocks,256
tile,cell_area_um2,2080.23
tile,core_area_um2,7273.26
tile,die_area_um2,7668.79
tile,excepted_endpoints,892
tile,exceptions,12
tile,hold_slack_ns,0.010157
tile,max_delays_ns,6.1765
tile,period_ns,1.1765
tile,setup_slack_ns,0.181013
tile,synth_cells,13504
tile,timed_endpoints,8576
tile,wire_length_um,116569
