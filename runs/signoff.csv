name,figure,value
tsdf_depth,bench_throughput_permille,944
tsdf_depth,cell_area_um2,10957.3
tsdf_depth,core_area_um2,52672.8
tsdf_depth,die_area_um2,52672.8
tsdf_depth,excepted_endpoints,0
tsdf_depth,exceptions,1
tsdf_depth,hold_slack_ns,0.006612
tsdf_depth,period_ns,0.7407
tsdf_depth,power_mw,167.065
tsdf_depth,setup_slack_ns,-0.007692
tsdf_depth,synth_cells,58975
tsdf_depth,timed_endpoints,57479
tsdf_depth,wire_length_um,1.09052e+06
tsdf_lane,bench_throughput_permille,944
tsdf_lane,cell_area_um2,19626.1
tsdf_lane,core_area_um2,33796.4
tsdf_lane,die_area_um2,33796.4
tsdf_lane,excepted_endpoints,0
tsdf_lane,exceptions,1
tsdf_lane,hold_slack_ns,0.002443
tsdf_lane,period_ns,0.7407
tsdf_lane,power_mw,104.345
tsdf_lane,setup_slack_ns,0.008376
tsdf_lane,synth_cells,110018
tsdf_lane,timed_endpoints,138763
tsdf_lane,wire_length_um,596070
tsdf_top,bench_throughput_permille,944
tsdf_top,cell_area_um2,13121.9
tsdf_top,core_area_um2,238938
tsdf_top,die_area_um2,238938
tsdf_top,excepted_endpoints,64
tsdf_top,exceptions,5
tsdf_top,hold_slack_ns,0.010832
tsdf_top,max_delays_ns,1
tsdf_top,period_ns,0.7407
tsdf_top,power_mw,63.7855
tsdf_top,setup_slack_ns,0.005477
tsdf_top,synth_cells,55179
tsdf_top,timed_endpoints,99736
tsdf_top,wire_length_um,1.01662e+06
