name,figure,value
cluster,bench_cut_net_clocks,12
cluster,bench_design_cycle_clocks,256
cluster,bench_workload_start_ns,47700
cluster,cell_area_um2,3511.81
cluster,core_area_um2,47747.4
cluster,die_area_um2,118817
cluster,excepted_endpoints,268
cluster,exceptions,18
cluster,hold_slack_ns,0.011071
cluster,max_delays_ns,6.1765
cluster,period_ns,1.1765
cluster,power_mw,145.138
cluster,setup_slack_ns,0.096474
cluster,synth_cells,15524
cluster,timed_endpoints,19836
cluster,wire_length_um,321207
cluster_rev12,bench_cut_net_clocks,12
cluster_rev12,bench_design_cycle_clocks,256
cluster_rev12,bench_workload_start_ns,47700
cluster_rev12,cell_area_um2,3511.81
cluster_rev12,core_area_um2,47747.4
cluster_rev12,die_area_um2,118817
cluster_rev12,excepted_endpoints,268
cluster_rev12,exceptions,18
cluster_rev12,hold_slack_ns,0.011071
cluster_rev12,max_delays_ns,6.1765
cluster_rev12,period_ns,1.1765
cluster_rev12,power_mw,145.143
cluster_rev12,setup_slack_ns,0.096474
cluster_rev12,synth_cells,15526
cluster_rev12,timed_endpoints,19836
cluster_rev12,wire_length_um,321207
tile,bench_cut_net_clocks,12
tile,bench_design_cycle_clocks,256
tile,bench_workload_start_ns,47700
tile,cell_area_um2,2128.39
tile,core_area_um2,7302.6
tile,die_area_um2,7698.94
tile,excepted_endpoints,892
tile,exceptions,12
tile,hold_slack_ns,0.01135
tile,max_delays_ns,6.1765
tile,period_ns,1.1765
tile,power_mw,15.7576
tile,setup_slack_ns,0.171519
tile,synth_cells,13610
tile,timed_endpoints,8686
tile,wire_length_um,116970
tile_rev12,bench_cut_net_clocks,12
tile_rev12,bench_design_cycle_clocks,256
tile_rev12,bench_workload_start_ns,47700
tile_rev12,cell_area_um2,2128.39
tile_rev12,core_area_um2,7302.6
tile_rev12,die_area_um2,7698.94
tile_rev12,excepted_endpoints,896
tile_rev12,exceptions,12
tile_rev12,hold_slack_ns,0.01135
tile_rev12,max_delays_ns,6.1765
tile_rev12,period_ns,1.1765
tile_rev12,power_mw,15.7583
tile_rev12,setup_slack_ns,0.110532
tile_rev12,synth_cells,13590
tile_rev12,timed_endpoints,8688
tile_rev12,wire_length_um,117158
