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
cluster_1ghz,bench_cut_net_clocks,12
cluster_1ghz,bench_design_cycle_clocks,256
cluster_1ghz,bench_workload_start_ns,40537
cluster_1ghz,cell_area_um2,3681.73
cluster_1ghz,core_area_um2,47747.4
cluster_1ghz,die_area_um2,118817
cluster_1ghz,excepted_endpoints,268
cluster_1ghz,exceptions,18
cluster_1ghz,hold_slack_ns,0.014067
cluster_1ghz,max_delays_ns,6
cluster_1ghz,period_ns,1
cluster_1ghz,power_mw,157.769
cluster_1ghz,setup_slack_ns,0.058218
cluster_1ghz,synth_cells,16861
cluster_1ghz,timed_endpoints,19900
cluster_1ghz,wire_length_um,329134
cluster_dm,bench_cut_net_clocks,12
cluster_dm,bench_design_cycle_clocks,256
cluster_dm,bench_workload_end_ns,58582
cluster_dm,bench_workload_start_ns,55891
cluster_dm,cell_area_um2,3740.29
cluster_dm,core_area_um2,47747.4
cluster_dm,die_area_um2,118817
cluster_dm,excepted_endpoints,384
cluster_dm,exceptions,18
cluster_dm,hold_slack_ns,0.009108
cluster_dm,max_delays_ns,6.1765
cluster_dm,period_ns,1.1765
cluster_dm,power_mw,170.001
cluster_dm,setup_slack_ns,0.10457
cluster_dm,synth_cells,16508
cluster_dm,timed_endpoints,20464
cluster_dm,wire_length_um,317314
cluster_lp,bench_cut_net_clocks,12
cluster_lp,bench_design_cycle_clocks,256
cluster_lp,bench_workload_start_ns,47700
cluster_lp,cell_area_um2,3833.4
cluster_lp,core_area_um2,47747.4
cluster_lp,die_area_um2,118817
cluster_lp,excepted_endpoints,268
cluster_lp,exceptions,18
cluster_lp,hold_slack_ns,0.009996
cluster_lp,max_delays_ns,6.1765
cluster_lp,period_ns,1.1765
cluster_lp,power_mw,107.799
cluster_lp,setup_slack_ns,0.084792
cluster_lp,synth_cells,18583
cluster_lp,timed_endpoints,20038
cluster_lp,wire_length_um,327174
cluster_p6,bench_cut_net_clocks,12
cluster_p6,bench_design_cycle_clocks,256
cluster_p6,bench_workload_end_ns,135502
cluster_p6,bench_workload_start_ns,132811
cluster_p6,cell_area_um2,3502.29
cluster_p6,core_area_um2,64875.8
cluster_p6,die_area_um2,161204
cluster_p6,excepted_endpoints,276
cluster_p6,exceptions,18
cluster_p6,hold_slack_ns,0.010708
cluster_p6,max_delays_ns,6.1765
cluster_p6,period_ns,1.1765
cluster_p6,power_mw,206.101
cluster_p6,setup_slack_ns,0.116718
cluster_p6,synth_cells,15604
cluster_p6,timed_endpoints,19956
cluster_p6,wire_length_um,355277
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
cluster_rev13,bench_cut_net_clocks,12
cluster_rev13,bench_design_cycle_clocks,256
cluster_rev13,bench_workload_start_ns,47700
cluster_rev13,cell_area_um2,3552.36
cluster_rev13,core_area_um2,47747.4
cluster_rev13,die_area_um2,118817
cluster_rev13,excepted_endpoints,268
cluster_rev13,exceptions,18
cluster_rev13,hold_slack_ns,0.010781
cluster_rev13,max_delays_ns,6.1765
cluster_rev13,period_ns,1.1765
cluster_rev13,power_mw,144.723
cluster_rev13,setup_slack_ns,0.128561
cluster_rev13,synth_cells,15535
cluster_rev13,timed_endpoints,19900
cluster_rev13,wire_length_um,326319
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
tile_1ghz,bench_cut_net_clocks,12
tile_1ghz,bench_design_cycle_clocks,256
tile_1ghz,bench_workload_start_ns,40537
tile_1ghz,cell_area_um2,2120.65
tile_1ghz,core_area_um2,7302.6
tile_1ghz,die_area_um2,7698.94
tile_1ghz,excepted_endpoints,900
tile_1ghz,exceptions,12
tile_1ghz,hold_slack_ns,0.011496
tile_1ghz,max_delays_ns,6
tile_1ghz,period_ns,1
tile_1ghz,power_mw,17.1443
tile_1ghz,setup_slack_ns,0.066273
tile_1ghz,synth_cells,13593
tile_1ghz,timed_endpoints,8746
tile_1ghz,wire_length_um,116719
tile_dm,bench_cut_net_clocks,12
tile_dm,bench_design_cycle_clocks,256
tile_dm,bench_workload_end_ns,58582
tile_dm,bench_workload_start_ns,55891
tile_dm,cell_area_um2,2131.23
tile_dm,core_area_um2,7302.6
tile_dm,die_area_um2,7698.94
tile_dm,excepted_endpoints,896
tile_dm,exceptions,12
tile_dm,hold_slack_ns,0.010098
tile_dm,max_delays_ns,6.1765
tile_dm,period_ns,1.1765
tile_dm,power_mw,15.8954
tile_dm,setup_slack_ns,0.183352
tile_dm,synth_cells,13628
tile_dm,timed_endpoints,8742
tile_dm,wire_length_um,117468
tile_lp,bench_cut_net_clocks,12
tile_lp,bench_design_cycle_clocks,256
tile_lp,bench_workload_start_ns,47700
tile_lp,cell_area_um2,2176.68
tile_lp,core_area_um2,7302.6
tile_lp,die_area_um2,7698.94
tile_lp,excepted_endpoints,900
tile_lp,exceptions,12
tile_lp,hold_slack_ns,0.014994
tile_lp,max_delays_ns,6.1765
tile_lp,period_ns,1.1765
tile_lp,power_mw,11.6798
tile_lp,setup_slack_ns,0.086595
tile_lp,synth_cells,13479
tile_lp,timed_endpoints,8906
tile_lp,wire_length_um,118626
tile_p6,bench_cut_net_clocks,12
tile_p6,bench_design_cycle_clocks,256
tile_p6,bench_workload_end_ns,135502
tile_p6,bench_workload_start_ns,132811
tile_p6,cell_area_um2,2928.04
tile_p6,core_area_um2,10246.5
tile_p6,die_area_um2,10715
tile_p6,excepted_endpoints,900
tile_p6,exceptions,12
tile_p6,hold_slack_ns,0.01042
tile_p6,max_delays_ns,6.1765
tile_p6,period_ns,1.1765
tile_p6,power_mw,23.3303
tile_p6,setup_slack_ns,0.089009
tile_p6,synth_cells,18266
tile_p6,timed_endpoints,11212
tile_p6,wire_length_um,202006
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
tile_rev13,bench_cut_net_clocks,12
tile_rev13,bench_design_cycle_clocks,256
tile_rev13,bench_workload_start_ns,47700
tile_rev13,cell_area_um2,2121.43
tile_rev13,core_area_um2,7302.6
tile_rev13,die_area_um2,7698.94
tile_rev13,excepted_endpoints,900
tile_rev13,exceptions,12
tile_rev13,hold_slack_ns,0.012387
tile_rev13,max_delays_ns,6.1765
tile_rev13,period_ns,1.1765
tile_rev13,power_mw,15.7051
tile_rev13,setup_slack_ns,0.16651
tile_rev13,synth_cells,13622
tile_rev13,timed_endpoints,8694
tile_rev13,wire_length_um,116597
