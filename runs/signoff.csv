name,figure,value
ussch,bench_grants_per_kcycle,513
ussch,bench_map_cycles,494
ussch,cell_area_um2,821497
ussch,core_area_um2,3.20157e+06
ussch,die_area_um2,3.31302e+06
ussch,excepted_endpoints,82
ussch,exceptions,14
ussch,hold_slack_ns,0.034442
ussch,max_delays_ns,8.695
ussch,period_ns,8.695
ussch,power_mw,71.2337
ussch,setup_slack_ns,0.01515
ussch,synth_cells,41973
ussch,timed_endpoints,27988
ussch,wire_length_um,3.48763e+06
