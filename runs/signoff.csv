name,figure,value
pqd,bench_cycles,15019
pqd,bench_values_per_cycle,4
pqd,bench_values_per_cycle_packed_levels,4
pqd,cell_area_um2,6981.66
pqd,core_area_um2,22714.5
pqd,die_area_um2,23531.4
pqd,excepted_endpoints,1150
pqd,exceptions,24
pqd,hold_slack_ns,0.00612
pqd,max_delays_ns,17.727
pqd,period_ns,0.909
pqd,power_mw,77.1091
pqd,setup_slack_ns,0.012468
pqd,synth_cells,37114
pqd,timed_endpoints,40021
pqd,wire_length_um,315872
