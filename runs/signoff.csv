name,figure,value
vre_raycore,bench_samples_per_cycle,0.937
vre_raycore,cell_area_um2,9393.68
vre_raycore,core_area_um2,24400.9
vre_raycore,die_area_um2,25098
vre_raycore,excepted_endpoints,0
vre_raycore,exceptions,2
vre_raycore,hold_slack_ns,-0.001956
vre_raycore,period_ns,0.937
vre_raycore,power_mw,126.865
vre_raycore,setup_slack_ns,0.001471
vre_raycore,synth_cells,69425
vre_raycore,timed_endpoints,36452
vre_raycore,wire_length_um,405818
