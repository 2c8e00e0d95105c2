name,figure,value
tlu_fetch,bench_drain_tile_cycles,64
tlu_fetch,bench_drain_tile_cycles_from_first,63.77
tlu_fetch,bench_readbound_tile_cycles,60.95
tlu_fetch,bench_readbound_tile_cycles_from_first,61.38
tlu_fetch,bench_tile_cycles,32.14
tlu_fetch,bench_tile_cycles_2to1,33.02
tlu_fetch,bench_tile_cycles_2to1_from_first,33.32
tlu_fetch,bench_tile_cycles_from_first,32.45
tlu_fetch,bench_unequal_tile_cycles,32
tlu_fetch,bench_unequal_tile_cycles_from_first,32.38
tlu_fetch,cell_area_um2,4240.1
tlu_fetch,core_area_um2,17554.1
tlu_fetch,die_area_um2,17866.4
tlu_fetch,excepted_endpoints,0
tlu_fetch,exceptions,1
tlu_fetch,hold_slack_ns,0.004369
tlu_fetch,period_ns,0.937
tlu_fetch,power_mw,146.375
tlu_fetch,setup_slack_ns,0.040088
tlu_fetch,synth_cells,26243
tlu_fetch,timed_endpoints,30825
tlu_fetch,wire_length_um,249582
tlu_fetch_r2,bench_drain_tile_cycles,64
tlu_fetch_r2,bench_drain_tile_cycles_from_first,63.77
tlu_fetch_r2,bench_readbound_tile_cycles,60.95
tlu_fetch_r2,bench_readbound_tile_cycles_from_first,61.38
tlu_fetch_r2,bench_tile_cycles,32.14
tlu_fetch_r2,bench_tile_cycles_2to1,33.02
tlu_fetch_r2,bench_tile_cycles_2to1_from_first,33.32
tlu_fetch_r2,bench_tile_cycles_from_first,32.45
tlu_fetch_r2,bench_unequal_tile_cycles,32
tlu_fetch_r2,bench_unequal_tile_cycles_from_first,32.38
tlu_fetch_r2,cell_area_um2,4402.72
tlu_fetch_r2,core_area_um2,16609.3
tlu_fetch_r2,die_area_um2,16910
tlu_fetch_r2,excepted_endpoints,0
tlu_fetch_r2,exceptions,1
tlu_fetch_r2,hold_slack_ns,0.012489
tlu_fetch_r2,period_ns,0.937
tlu_fetch_r2,power_mw,146.667
tlu_fetch_r2,setup_slack_ns,0.014292
tlu_fetch_r2,synth_cells,26243
tlu_fetch_r2,timed_endpoints,30825
tlu_fetch_r2,wire_length_um,278404
tlu_slice,bench_drain_tile_cycles,64
tlu_slice,bench_drain_tile_cycles_from_first,63.77
tlu_slice,bench_readbound_tile_cycles,60.95
tlu_slice,bench_readbound_tile_cycles_from_first,61.38
tlu_slice,bench_tile_cycles,32.14
tlu_slice,bench_tile_cycles_2to1,33.02
tlu_slice,bench_tile_cycles_2to1_from_first,33.32
tlu_slice,bench_tile_cycles_from_first,32.45
tlu_slice,bench_unequal_tile_cycles,32
tlu_slice,bench_unequal_tile_cycles_from_first,32.38
tlu_slice,cell_area_um2,5652.58
tlu_slice,core_area_um2,15379
tlu_slice,die_area_um2,15672.7
tlu_slice,excepted_endpoints,0
tlu_slice,exceptions,1
tlu_slice,hold_slack_ns,0.00728
tlu_slice,period_ns,0.937
tlu_slice,power_mw,47.0655
tlu_slice,setup_slack_ns,0.031658
tlu_slice,synth_cells,34033
tlu_slice,timed_endpoints,39071
tlu_slice,wire_length_um,221143
tlu_top,bench_drain_tile_cycles,64
tlu_top,bench_drain_tile_cycles_from_first,63.77
tlu_top,bench_readbound_tile_cycles,60.95
tlu_top,bench_readbound_tile_cycles_from_first,61.38
tlu_top,bench_tile_cycles,32.14
tlu_top,bench_tile_cycles_2to1,33.02
tlu_top,bench_tile_cycles_2to1_from_first,33.32
tlu_top,bench_tile_cycles_from_first,32.45
tlu_top,bench_unequal_tile_cycles,32
tlu_top,bench_unequal_tile_cycles_from_first,32.38
tlu_top,cell_area_um2,2050.75
tlu_top,core_area_um2,101168
tlu_top,die_area_um2,101495
tlu_top,excepted_endpoints,5500
tlu_top,exceptions,10
tlu_top,hold_slack_ns,0.012535
tlu_top,max_delays_ns,15.937
tlu_top,period_ns,0.937
tlu_top,power_mw,343.808
tlu_top,setup_slack_ns,0.032571
tlu_top,synth_cells,6533
tlu_top,timed_endpoints,19836
tlu_top,wire_length_um,316186
tlu_top_r2,bench_drain_tile_cycles,64
tlu_top_r2,bench_drain_tile_cycles_from_first,63.77
tlu_top_r2,bench_readbound_tile_cycles,60.95
tlu_top_r2,bench_readbound_tile_cycles_from_first,61.38
tlu_top_r2,bench_tile_cycles,32.14
tlu_top_r2,bench_tile_cycles_2to1,33.02
tlu_top_r2,bench_tile_cycles_2to1_from_first,33.32
tlu_top_r2,bench_tile_cycles_from_first,32.45
tlu_top_r2,bench_unequal_tile_cycles,32
tlu_top_r2,bench_unequal_tile_cycles_from_first,32.38
tlu_top_r2,cell_area_um2,2038.69
tlu_top_r2,core_area_um2,96093
tlu_top_r2,die_area_um2,96420.5
tlu_top_r2,excepted_endpoints,5500
tlu_top_r2,exceptions,10
tlu_top_r2,hold_slack_ns,0.011813
tlu_top_r2,max_delays_ns,15.937
tlu_top_r2,period_ns,0.937
tlu_top_r2,power_mw,344.084
tlu_top_r2,setup_slack_ns,0.026432
tlu_top_r2,synth_cells,6533
tlu_top_r2,timed_endpoints,19836
tlu_top_r2,wire_length_um,314107
