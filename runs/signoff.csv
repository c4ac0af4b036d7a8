name,figure,value
dalby_dfs,bench_commands_per_cycle,1
dalby_dfs,bench_cycles_per_read,4.021
dalby_dfs,bench_deadline_margin,1449
dalby_dfs,bench_missed_deadlines,0
dalby_dfs,bench_tail_read_spacing,4
dalby_dfs,cell_area_um2,8442.86
dalby_dfs,core_area_um2,23816.4
dalby_dfs,die_area_um2,24506.9
dalby_dfs,excepted_endpoints,19256
dalby_dfs,exceptions,32
dalby_dfs,hold_slack_ns,0.011148
dalby_dfs,max_delays_ns,12.794
dalby_dfs,period_ns,1.111
dalby_dfs,power_mw,55.7947
dalby_dfs,setup_slack_ns,0.056183
dalby_dfs,synth_cells,51145
dalby_dfs,timed_endpoints,39116
dalby_dfs,wire_length_um,381618
dalby_dfs_1ghz,bench_commands_per_cycle,1
dalby_dfs_1ghz,bench_cycles_per_read,4.021
dalby_dfs_1ghz,bench_deadline_margin,1940
dalby_dfs_1ghz,bench_missed_deadlines,0
dalby_dfs_1ghz,bench_tail_read_spacing,4
dalby_dfs_1ghz,cell_area_um2,9085.7
dalby_dfs_1ghz,core_area_um2,23816.4
dalby_dfs_1ghz,die_area_um2,24506.9
dalby_dfs_1ghz,excepted_endpoints,19386
dalby_dfs_1ghz,exceptions,32
dalby_dfs_1ghz,hold_slack_ns,0.014342
dalby_dfs_1ghz,max_delays_ns,12.683
dalby_dfs_1ghz,period_ns,1
dalby_dfs_1ghz,power_mw,59.6018
dalby_dfs_1ghz,setup_slack_ns,0.060004
dalby_dfs_1ghz,synth_cells,55693
dalby_dfs_1ghz,timed_endpoints,39376
dalby_dfs_1ghz,wire_length_um,419358
dalby_dfs_base,bench_commands_per_cycle,1
dalby_dfs_base,bench_cycles_per_read,4.021
dalby_dfs_base,bench_deadline_margin,1449
dalby_dfs_base,bench_missed_deadlines,0
dalby_dfs_base,bench_tail_read_spacing,4
dalby_dfs_base,cell_area_um2,8930.72
dalby_dfs_base,core_area_um2,23816.4
dalby_dfs_base,die_area_um2,24506.9
dalby_dfs_base,excepted_endpoints,19320
dalby_dfs_base,exceptions,32
dalby_dfs_base,hold_slack_ns,0.01232
dalby_dfs_base,max_delays_ns,12.794
dalby_dfs_base,period_ns,1.111
dalby_dfs_base,power_mw,56.1235
dalby_dfs_base,setup_slack_ns,0.052635
dalby_dfs_base,synth_cells,55272
dalby_dfs_base,timed_endpoints,39244
dalby_dfs_base,wire_length_um,412432
dalby_dfs_eco1,bench_commands_per_cycle,1
dalby_dfs_eco1,bench_cycles_per_read,4.021
dalby_dfs_eco1,bench_deadline_margin,1449
dalby_dfs_eco1,bench_missed_deadlines,0
dalby_dfs_eco1,bench_tail_read_spacing,4
dalby_dfs_eco1,cell_area_um2,8454.11
dalby_dfs_eco1,core_area_um2,23816.4
dalby_dfs_eco1,die_area_um2,24506.9
dalby_dfs_eco1,excepted_endpoints,19280
dalby_dfs_eco1,exceptions,32
dalby_dfs_eco1,hold_slack_ns,0.011117
dalby_dfs_eco1,max_delays_ns,12.794
dalby_dfs_eco1,period_ns,1.111
dalby_dfs_eco1,power_mw,55.811
dalby_dfs_eco1,setup_slack_ns,0.056184
dalby_dfs_eco1,synth_cells,51318
dalby_dfs_eco1,timed_endpoints,39158
dalby_dfs_eco1,wire_length_um,383717
dalby_dfs_eco2,bench_commands_per_cycle,1
dalby_dfs_eco2,bench_cycles_per_read,4.021
dalby_dfs_eco2,bench_deadline_margin,1449
dalby_dfs_eco2,bench_missed_deadlines,0
dalby_dfs_eco2,bench_tail_read_spacing,4
dalby_dfs_eco2,cell_area_um2,8472.37
dalby_dfs_eco2,core_area_um2,23816.4
dalby_dfs_eco2,die_area_um2,24506.9
dalby_dfs_eco2,excepted_endpoints,19282
dalby_dfs_eco2,exceptions,32
dalby_dfs_eco2,hold_slack_ns,0.01105
dalby_dfs_eco2,max_delays_ns,12.794
dalby_dfs_eco2,period_ns,1.111
dalby_dfs_eco2,power_mw,55.8166
dalby_dfs_eco2,setup_slack_ns,0.056184
dalby_dfs_eco2,synth_cells,51238
dalby_dfs_eco2,timed_endpoints,39159
dalby_dfs_eco2,wire_length_um,388631
