name,figure,value
pqd,bench_cycles,15440
pqd,bench_values_per_cycle,4
pqd,bench_values_per_cycle_packed_levels,4
pqd,cell_area_um2,7306.14
pqd,cell_power_mw,14.7602
pqd,core_area_um2,22714.5
pqd,die_area_um2,23531.4
pqd,excepted_endpoints,1144
pqd,exceptions,24
pqd,hold_slack_ns,0.001942
pqd,max_delays_ns,17.499
pqd,period_ns,0.833
pqd,power_mw,78.9029
pqd,setup_slack_ns,0.018209
pqd,synth_cells,39128
pqd,timed_endpoints,41160
pqd,wire_length_um,340926
pqd_eco1,bench_cycles,15151
pqd_eco1,bench_values_per_cycle,4
pqd_eco1,bench_values_per_cycle_packed_levels,4
pqd_eco1,cell_area_um2,7110.23
pqd_eco1,core_area_um2,22714.5
pqd_eco1,die_area_um2,23531.4
pqd_eco1,excepted_endpoints,1146
pqd_eco1,exceptions,24
pqd_eco1,hold_slack_ns,0.005437
pqd_eco1,max_delays_ns,17.727
pqd_eco1,period_ns,0.909
pqd_eco1,power_mw,77.9111
pqd_eco1,setup_slack_ns,0.026785
pqd_eco1,synth_cells,38161
pqd_eco1,timed_endpoints,40779
pqd_eco1,wire_length_um,321568
pqd_eco2,bench_cycles,15151
pqd_eco2,bench_values_per_cycle,4
pqd_eco2,bench_values_per_cycle_packed_levels,4
pqd_eco2,cell_area_um2,7502.49
pqd_eco2,cell_power_mw,13.3864
pqd_eco2,core_area_um2,22714.5
pqd_eco2,die_area_um2,23531.4
pqd_eco2,excepted_endpoints,1142
pqd_eco2,exceptions,24
pqd_eco2,hold_slack_ns,0.005449
pqd_eco2,max_delays_ns,17.727
pqd_eco2,period_ns,0.909
pqd_eco2,power_mw,74.281
pqd_eco2,setup_slack_ns,0.027141
pqd_eco2,synth_cells,39959
pqd_eco2,timed_endpoints,40897
pqd_eco2,wire_length_um,327805
pqd_tall,bench_cycles,15440
pqd_tall,bench_values_per_cycle,4
pqd_tall,bench_values_per_cycle_packed_levels,4
pqd_tall,cell_area_um2,7323.36
pqd_tall,cell_power_mw,14.4777
pqd_tall,core_area_um2,23315.7
pqd_tall,die_area_um2,24021.2
pqd_tall,excepted_endpoints,1148
pqd_tall,exceptions,24
pqd_tall,hold_slack_ns,0.003986
pqd_tall,max_delays_ns,17.499
pqd_tall,period_ns,0.833
pqd_tall,power_mw,78.6964
pqd_tall,setup_slack_ns,0.034456
pqd_tall,synth_cells,40908
pqd_tall,timed_endpoints,41162
pqd_tall,wire_length_um,340965
