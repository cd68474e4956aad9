name,figure,value
pqd,bench_cycles,15019
pqd,bench_values_per_cycle,4
pqd,bench_values_per_cycle_packed_levels,4
pqd,cell_area_um2,7099.07
pqd,core_area_um2,22959.5
pqd,die_area_um2,23781.7
pqd,excepted_endpoints,1576
pqd,exceptions,24
pqd,hold_slack_ns,0.005986
pqd,max_delays_ns,17.727
pqd,period_ns,0.909
pqd,power_mw,77.5715
pqd,setup_slack_ns,-0.34174
pqd,synth_cells,38694
pqd,timed_endpoints,40017
pqd,wire_length_um,319302
