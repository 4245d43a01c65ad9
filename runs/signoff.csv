name,figure,value
repair_analyzer-base,bench_region_cycles,36864
repair_analyzer-base,cell_area_um2,560493
repair_analyzer-base,core_area_um2,3.69576e+06
repair_analyzer-base,die_area_um2,3.81087e+06
repair_analyzer-base,excepted_endpoints,1140
repair_analyzer-base,exceptions,19
repair_analyzer-base,hold_slack_ns,0.119291
repair_analyzer-base,max_delays_ns,82
repair_analyzer-base,period_ns,12
repair_analyzer-base,power_mw,119.683
repair_analyzer-base,setup_slack_ns,0.687826
repair_analyzer-base,synth_cells,40782
repair_analyzer-base,timed_endpoints,46083
repair_analyzer-base,wire_length_um,3.3766e+06
