name,figure,value
nashira_rtu,bench_accumulate_tile_cycles,32
nashira_rtu,bench_cycles,1967
nashira_rtu,bench_idle_end_ns,2313
nashira_rtu,bench_idle_start_ns,1843
nashira_rtu,bench_load_end_ns,1722
nashira_rtu,bench_load_start_ns,149
nashira_rtu,bench_reduce_tile_cycles,16
nashira_rtu,bench_transpose_tile_cycles,16
nashira_rtu,cell_area_um2,10825.4
nashira_rtu,core_area_um2,23024.4
nashira_rtu,die_area_um2,24367.4
nashira_rtu,excepted_endpoints,8
nashira_rtu,exceptions,10
nashira_rtu,hold_slack_ns,0.008072
nashira_rtu,max_delays_ns,11.176
nashira_rtu,period_ns,1.176
nashira_rtu,power_mw,66.2917
nashira_rtu,setup_slack_ns,0.068266
nashira_rtu,synth_cells,70171
nashira_rtu,timed_endpoints,49322
nashira_rtu,wire_length_um,466202
nashira_rtu_rev1,bench_accumulate_tile_cycles,32
nashira_rtu_rev1,bench_cycles,1967
nashira_rtu_rev1,bench_idle_end_ns,2313
nashira_rtu_rev1,bench_idle_start_ns,1843
nashira_rtu_rev1,bench_load_end_ns,1722
nashira_rtu_rev1,bench_load_start_ns,149
nashira_rtu_rev1,bench_reduce_tile_cycles,16
nashira_rtu_rev1,bench_transpose_tile_cycles,16
nashira_rtu_rev1,cell_area_um2,10825.4
nashira_rtu_rev1,core_area_um2,23024.4
nashira_rtu_rev1,die_area_um2,24367.4
nashira_rtu_rev1,excepted_endpoints,8
nashira_rtu_rev1,exceptions,10
nashira_rtu_rev1,hold_slack_ns,0.007954
nashira_rtu_rev1,max_delays_ns,11.176
nashira_rtu_rev1,period_ns,1.176
nashira_rtu_rev1,power_mw,66.2928
nashira_rtu_rev1,setup_slack_ns,0.06825
nashira_rtu_rev1,synth_cells,70155
nashira_rtu_rev1,timed_endpoints,49326
nashira_rtu_rev1,wire_length_um,467639
