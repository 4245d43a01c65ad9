name,figure,value
repair_analyzer-b0,bench_region_cycles,36864
repair_analyzer-b0,bench_region_result_cycles,67461
repair_analyzer-b0,bench_region_result_tail,30597
repair_analyzer-b0,cell_area_um2,648373
repair_analyzer-b0,core_area_um2,3.63225e+06
repair_analyzer-b0,die_area_um2,3.74612e+06
repair_analyzer-b0,excepted_endpoints,1152
repair_analyzer-b0,exceptions,19
repair_analyzer-b0,hold_slack_ns,0.139626
repair_analyzer-b0,max_delays_ns,82
repair_analyzer-b0,period_ns,12
repair_analyzer-b0,power_mw,88.1829
repair_analyzer-b0,setup_slack_ns,1.7868
repair_analyzer-b0,synth_cells,43307
repair_analyzer-b0,timed_endpoints,49940
repair_analyzer-b0,wire_length_um,3.34461e+06
repair_analyzer-base,bench_region_cycles,36864
repair_analyzer-base,bench_region_result_cycles,67444
repair_analyzer-base,bench_region_result_tail,30580
repair_analyzer-base,cell_area_um2,623342
repair_analyzer-base,core_area_um2,3.63225e+06
repair_analyzer-base,die_area_um2,3.74612e+06
repair_analyzer-base,excepted_endpoints,1140
repair_analyzer-base,exceptions,19
repair_analyzer-base,hold_slack_ns,0.133068
repair_analyzer-base,max_delays_ns,82
repair_analyzer-base,period_ns,12
repair_analyzer-base,power_mw,119.851
repair_analyzer-base,setup_slack_ns,1.40925
repair_analyzer-base,synth_cells,41088
repair_analyzer-base,timed_endpoints,46472
repair_analyzer-base,wire_length_um,3.55901e+06
repair_analyzer-c0,bench_region_cycles,36864
repair_analyzer-c0,bench_region_result_cycles,67461
repair_analyzer-c0,bench_region_result_tail,30597
repair_analyzer-c0,cell_area_um2,633414
repair_analyzer-c0,core_area_um2,3.63225e+06
repair_analyzer-c0,die_area_um2,3.74612e+06
repair_analyzer-c0,excepted_endpoints,1152
repair_analyzer-c0,exceptions,19
repair_analyzer-c0,hold_slack_ns,0.128768
repair_analyzer-c0,max_delays_ns,82
repair_analyzer-c0,period_ns,12
repair_analyzer-c0,power_mw,73.765
repair_analyzer-c0,setup_slack_ns,1.63736
repair_analyzer-c0,synth_cells,39874
repair_analyzer-c0,timed_endpoints,50784
repair_analyzer-c0,wire_length_um,3.40947e+06
repair_analyzer-c1,bench_region_cycles,36864
repair_analyzer-c1,bench_region_result_cycles,67461
repair_analyzer-c1,bench_region_result_tail,30597
repair_analyzer-c1,cell_area_um2,626966
repair_analyzer-c1,core_area_um2,3.63225e+06
repair_analyzer-c1,die_area_um2,3.74612e+06
repair_analyzer-c1,excepted_endpoints,1152
repair_analyzer-c1,exceptions,19
repair_analyzer-c1,hold_slack_ns,0.078253
repair_analyzer-c1,max_delays_ns,82
repair_analyzer-c1,period_ns,12
repair_analyzer-c1,power_mw,73.0148
repair_analyzer-c1,setup_slack_ns,2.81029
repair_analyzer-c1,synth_cells,39597
repair_analyzer-c1,timed_endpoints,50810
repair_analyzer-c1,wire_length_um,3.34236e+06
repair_analyzer-drop,bench_region_cycles,36864
repair_analyzer-drop,bench_region_result_cycles,67461
repair_analyzer-drop,bench_region_result_tail,30597
repair_analyzer-drop,cell_area_um2,654319
repair_analyzer-drop,core_area_um2,3.63225e+06
repair_analyzer-drop,die_area_um2,3.74612e+06
repair_analyzer-drop,excepted_endpoints,1152
repair_analyzer-drop,exceptions,19
repair_analyzer-drop,hold_slack_ns,0.142225
repair_analyzer-drop,max_delays_ns,82
repair_analyzer-drop,period_ns,12
repair_analyzer-drop,power_mw,125.192
repair_analyzer-drop,setup_slack_ns,2.26146
repair_analyzer-drop,synth_cells,43385
repair_analyzer-drop,timed_endpoints,49916
repair_analyzer-drop,wire_length_um,3.43555e+06
repair_analyzer-eco1,bench_region_cycles,36864
repair_analyzer-eco1,bench_region_result_cycles,67461
repair_analyzer-eco1,bench_region_result_tail,30597
repair_analyzer-eco1,cell_area_um2,652658
repair_analyzer-eco1,core_area_um2,3.63225e+06
repair_analyzer-eco1,die_area_um2,3.74612e+06
repair_analyzer-eco1,excepted_endpoints,1152
repair_analyzer-eco1,exceptions,19
repair_analyzer-eco1,hold_slack_ns,0.13654
repair_analyzer-eco1,max_delays_ns,82
repair_analyzer-eco1,period_ns,12
repair_analyzer-eco1,power_mw,124.478
repair_analyzer-eco1,setup_slack_ns,1.40394
repair_analyzer-eco1,synth_cells,43384
repair_analyzer-eco1,timed_endpoints,49916
repair_analyzer-eco1,wire_length_um,3.37899e+06
repair_analyzer_d0-d0,bench_region_cycles,36864
repair_analyzer_d0-d0,bench_region_result_cycles,53021
repair_analyzer_d0-d0,bench_region_result_tail,16157
repair_analyzer_d0-d0,cell_area_um2,737417
repair_analyzer_d0-d0,core_area_um2,3.82518e+06
repair_analyzer_d0-d0,die_area_um2,3.94205e+06
repair_analyzer_d0-d0,excepted_endpoints,1152
repair_analyzer_d0-d0,exceptions,19
repair_analyzer_d0-d0,hold_slack_ns,0.065619
repair_analyzer_d0-d0,max_delays_ns,82
repair_analyzer_d0-d0,period_ns,12
repair_analyzer_d0-d0,power_mw,73.4295
repair_analyzer_d0-d0,setup_slack_ns,1.08684
repair_analyzer_d0-d0,synth_cells,47790
repair_analyzer_d0-d0,timed_endpoints,58557
repair_analyzer_d0-d0,wire_length_um,3.75584e+06
repair_analyzer_d0_fast-d0,bench_region_cycles,36864
repair_analyzer_d0_fast-d0,bench_region_result_cycles,53021
repair_analyzer_d0_fast-d0,bench_region_result_tail,16157
repair_analyzer_d0_fast-d0,cell_area_um2,737417
repair_analyzer_d0_fast-d0,core_area_um2,3.82518e+06
repair_analyzer_d0_fast-d0,die_area_um2,3.94205e+06
repair_analyzer_d0_fast-d0,excepted_endpoints,1152
repair_analyzer_d0_fast-d0,exceptions,19
repair_analyzer_d0_fast-d0,hold_slack_ns,0.065619
repair_analyzer_d0_fast-d0,max_delays_ns,70
repair_analyzer_d0_fast-d0,period_ns,10
repair_analyzer_d0_fast-d0,power_mw,87.8088
repair_analyzer_d0_fast-d0,setup_slack_ns,0.086836
repair_analyzer_d0_fast-d0,synth_cells,47790
repair_analyzer_d0_fast-d0,timed_endpoints,58557
repair_analyzer_d0_fast-d0,wire_length_um,3.75584e+06
repair_analyzer_fast-b0,bench_region_cycles,36864
repair_analyzer_fast-b0,bench_region_result_cycles,67461
repair_analyzer_fast-b0,bench_region_result_tail,30597
repair_analyzer_fast-b0,cell_area_um2,648373
repair_analyzer_fast-b0,core_area_um2,3.63225e+06
repair_analyzer_fast-b0,die_area_um2,3.74612e+06
repair_analyzer_fast-b0,excepted_endpoints,1152
repair_analyzer_fast-b0,exceptions,19
repair_analyzer_fast-b0,hold_slack_ns,0.139626
repair_analyzer_fast-b0,max_delays_ns,70
repair_analyzer_fast-b0,period_ns,10
repair_analyzer_fast-b0,power_mw,105.43
repair_analyzer_fast-b0,setup_slack_ns,0.750713
repair_analyzer_fast-b0,synth_cells,43307
repair_analyzer_fast-b0,timed_endpoints,49940
repair_analyzer_fast-b0,wire_length_um,3.34461e+06
repair_analyzer_fast-base,bench_region_cycles,36864
repair_analyzer_fast-base,bench_region_result_cycles,67444
repair_analyzer_fast-base,bench_region_result_tail,30580
repair_analyzer_fast-base,cell_area_um2,623342
repair_analyzer_fast-base,core_area_um2,3.63225e+06
repair_analyzer_fast-base,die_area_um2,3.74612e+06
repair_analyzer_fast-base,excepted_endpoints,1140
repair_analyzer_fast-base,exceptions,19
repair_analyzer_fast-base,hold_slack_ns,0.133068
repair_analyzer_fast-base,max_delays_ns,70
repair_analyzer_fast-base,period_ns,10
repair_analyzer_fast-base,power_mw,143.467
repair_analyzer_fast-base,setup_slack_ns,0.228703
repair_analyzer_fast-base,synth_cells,41088
repair_analyzer_fast-base,timed_endpoints,46472
repair_analyzer_fast-base,wire_length_um,3.55901e+06
repair_analyzer_fast-c0,bench_region_cycles,36864
repair_analyzer_fast-c0,bench_region_result_cycles,67461
repair_analyzer_fast-c0,bench_region_result_tail,30597
repair_analyzer_fast-c0,cell_area_um2,633414
repair_analyzer_fast-c0,core_area_um2,3.63225e+06
repair_analyzer_fast-c0,die_area_um2,3.74612e+06
repair_analyzer_fast-c0,excepted_endpoints,1152
repair_analyzer_fast-c0,exceptions,19
repair_analyzer_fast-c0,hold_slack_ns,0.128768
repair_analyzer_fast-c0,max_delays_ns,70
repair_analyzer_fast-c0,period_ns,10
repair_analyzer_fast-c0,power_mw,88.2253
repair_analyzer_fast-c0,setup_slack_ns,0.212632
repair_analyzer_fast-c0,synth_cells,39874
repair_analyzer_fast-c0,timed_endpoints,50784
repair_analyzer_fast-c0,wire_length_um,3.40947e+06
repair_analyzer_fast-c1,bench_region_cycles,36864
repair_analyzer_fast-c1,bench_region_result_cycles,67461
repair_analyzer_fast-c1,bench_region_result_tail,30597
repair_analyzer_fast-c1,cell_area_um2,626966
repair_analyzer_fast-c1,core_area_um2,3.63225e+06
repair_analyzer_fast-c1,die_area_um2,3.74612e+06
repair_analyzer_fast-c1,excepted_endpoints,1152
repair_analyzer_fast-c1,exceptions,19
repair_analyzer_fast-c1,hold_slack_ns,0.078253
repair_analyzer_fast-c1,max_delays_ns,70
repair_analyzer_fast-c1,period_ns,10
repair_analyzer_fast-c1,power_mw,87.2927
repair_analyzer_fast-c1,setup_slack_ns,0.959116
repair_analyzer_fast-c1,synth_cells,39597
repair_analyzer_fast-c1,timed_endpoints,50810
repair_analyzer_fast-c1,wire_length_um,3.34236e+06
repair_analyzer_fast-drop,bench_region_cycles,36864
repair_analyzer_fast-drop,bench_region_result_cycles,67461
repair_analyzer_fast-drop,bench_region_result_tail,30597
repair_analyzer_fast-drop,cell_area_um2,654319
repair_analyzer_fast-drop,core_area_um2,3.63225e+06
repair_analyzer_fast-drop,die_area_um2,3.74612e+06
repair_analyzer_fast-drop,excepted_endpoints,1152
repair_analyzer_fast-drop,exceptions,19
repair_analyzer_fast-drop,hold_slack_ns,0.142225
repair_analyzer_fast-drop,max_delays_ns,70
repair_analyzer_fast-drop,period_ns,10
repair_analyzer_fast-drop,power_mw,149.864
repair_analyzer_fast-drop,setup_slack_ns,0.277522
repair_analyzer_fast-drop,synth_cells,43385
repair_analyzer_fast-drop,timed_endpoints,49916
repair_analyzer_fast-drop,wire_length_um,3.43555e+06
repair_analyzer_fast-eco1,bench_region_cycles,36864
repair_analyzer_fast-eco1,bench_region_result_cycles,67461
repair_analyzer_fast-eco1,bench_region_result_tail,30597
repair_analyzer_fast-eco1,cell_area_um2,652658
repair_analyzer_fast-eco1,core_area_um2,3.63225e+06
repair_analyzer_fast-eco1,die_area_um2,3.74612e+06
repair_analyzer_fast-eco1,excepted_endpoints,1152
repair_analyzer_fast-eco1,exceptions,19
repair_analyzer_fast-eco1,hold_slack_ns,0.13654
repair_analyzer_fast-eco1,max_delays_ns,70
repair_analyzer_fast-eco1,period_ns,10
repair_analyzer_fast-eco1,power_mw,149.003
repair_analyzer_fast-eco1,setup_slack_ns,0.203183
repair_analyzer_fast-eco1,synth_cells,43384
repair_analyzer_fast-eco1,timed_endpoints,49916
repair_analyzer_fast-eco1,wire_length_um,3.37899e+06
