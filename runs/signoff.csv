name,figure,value
repair_analyzer-base,bench_region_cycles,36864
repair_analyzer-base,cell_area_um2,597203
repair_analyzer-base,core_area_um2,3.63225e+06
repair_analyzer-base,die_area_um2,3.74612e+06
repair_analyzer-base,excepted_endpoints,1140
repair_analyzer-base,exceptions,19
repair_analyzer-base,hold_slack_ns,0.133207
repair_analyzer-base,max_delays_ns,82
repair_analyzer-base,period_ns,12
repair_analyzer-base,power_mw,119.668
repair_analyzer-base,setup_slack_ns,1.13579
repair_analyzer-base,synth_cells,41164
repair_analyzer-base,timed_endpoints,46469
repair_analyzer-base,wire_length_um,3.55125e+06
