name,figure,value
repair_analyzer-base,bench_region_cycles,36864
repair_analyzer-base,cell_area_um2,603917
repair_analyzer-base,core_area_um2,3.63225e+06
repair_analyzer-base,die_area_um2,3.74612e+06
repair_analyzer-base,excepted_endpoints,1140
repair_analyzer-base,exceptions,19
repair_analyzer-base,hold_slack_ns,0.140417
repair_analyzer-base,max_delays_ns,82
repair_analyzer-base,period_ns,12
repair_analyzer-base,power_mw,119.712
repair_analyzer-base,setup_slack_ns,1.34766
repair_analyzer-base,synth_cells,41164
repair_analyzer-base,timed_endpoints,46467
repair_analyzer-base,wire_length_um,3.44719e+06
repair_analyzer-drop,bench_region_cycles,36864
repair_analyzer-drop,cell_area_um2,635125
repair_analyzer-drop,core_area_um2,3.63225e+06
repair_analyzer-drop,die_area_um2,3.74612e+06
repair_analyzer-drop,excepted_endpoints,1152
repair_analyzer-drop,exceptions,19
repair_analyzer-drop,hold_slack_ns,0.128235
repair_analyzer-drop,max_delays_ns,82
repair_analyzer-drop,period_ns,12
repair_analyzer-drop,power_mw,124.213
repair_analyzer-drop,setup_slack_ns,1.22756
repair_analyzer-drop,synth_cells,43379
repair_analyzer-drop,timed_endpoints,49911
repair_analyzer-drop,wire_length_um,3.23737e+06
