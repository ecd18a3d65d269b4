name,figure,value
vre_raycore,bench_samples_per_cycle,0.937
vre_raycore,cell_area_um2,9680.11
vre_raycore,core_area_um2,24400.9
vre_raycore,die_area_um2,25098
vre_raycore,excepted_endpoints,0
vre_raycore,exceptions,2
vre_raycore,hold_slack_ns,0.002825
vre_raycore,period_ns,0.937
vre_raycore,power_mw,68.9794
vre_raycore,setup_slack_ns,0.001321
vre_raycore,synth_cells,65017
vre_raycore,timed_endpoints,36600
vre_raycore,wire_length_um,422320
vre_top,bench_brick_reads_deep,1.0186
vre_top,bench_brick_reads_diag111,1
vre_top,bench_brick_reads_edge,1
vre_top,bench_brick_reads_render_refresh,1
vre_top,bench_brick_reads_roll45,1
vre_top,bench_brick_reads_rowmiss,1.0972
vre_top,bench_brick_reads_small,1
vre_top,bench_brick_reads_workload,1.0048
vre_top,bench_refresh_cycles_per_slice,8211
vre_top,bench_samples_per_cycle,2.8876
vre_top,bench_samples_per_cycle_deep,2.7982
vre_top,bench_samples_per_cycle_diag111,2.9203
vre_top,cell_area_um2,10035.9
vre_top,core_area_um2,139993
vre_top,die_area_um2,147744
vre_top,excepted_endpoints,0
vre_top,exceptions,2
vre_top,hold_slack_ns,-0.001347
vre_top,period_ns,0.937
vre_top,power_mw,328.267
vre_top,setup_slack_ns,0.005811
vre_top,synth_cells,62048
vre_top,timed_endpoints,47084
vre_top,volumes_per_s,22.9608
vre_top,wire_length_um,725289
