name,figure,value
dsc,bench_cycles_per_voxel,1.1507
dsc,bench_cycles_per_voxel_7p5,1.1567
dsc,bench_envelope_cycles_per_voxel,1.0387
dsc,cell_area_um2,1.03972e+06
dsc,core_area_um2,3.17838e+06
dsc,die_area_um2,3.23963e+06
dsc,excepted_endpoints,510
dsc,exceptions,17
dsc,hold_slack_ns,0.003015
dsc,max_delays_ns,57.8125
dsc,period_ns,7.8125
dsc,power_mw,103.377
dsc,setup_slack_ns,0.161823
dsc,synth_cells,87327
dsc,timed_endpoints,31235
dsc,wire_length_um,2.98716e+06
dsc_eco,bench_cycles_per_voxel,1.1507
dsc_eco,bench_cycles_per_voxel_7p5,1.1567
dsc_eco,bench_envelope_cycles_per_voxel,1.0387
dsc_eco,cell_area_um2,1.03982e+06
dsc_eco,core_area_um2,3.17838e+06
dsc_eco,die_area_um2,3.23963e+06
dsc_eco,excepted_endpoints,776
dsc_eco,exceptions,17
dsc_eco,hold_slack_ns,0.042217
dsc_eco,max_delays_ns,65.3125
dsc_eco,period_ns,7.8125
dsc_eco,power_mw,103.378
dsc_eco,setup_slack_ns,0.10195
dsc_eco,synth_cells,87327
dsc_eco,timed_endpoints,47751
dsc_eco,wire_length_um,2.9872e+06
dsc_eco_r1_1,bench_cycles_per_voxel,1.1507
dsc_eco_r1_1,bench_cycles_per_voxel_7p5,1.1567
dsc_eco_r1_1,bench_envelope_cycles_per_voxel,1.0387
dsc_eco_r1_1,cell_area_um2,1.04039e+06
dsc_eco_r1_1,core_area_um2,3.17838e+06
dsc_eco_r1_1,die_area_um2,3.23963e+06
dsc_eco_r1_1,excepted_endpoints,776
dsc_eco_r1_1,exceptions,17
dsc_eco_r1_1,hold_slack_ns,0.037599
dsc_eco_r1_1,max_delays_ns,65.3125
dsc_eco_r1_1,period_ns,7.8125
dsc_eco_r1_1,power_mw,103.437
dsc_eco_r1_1,setup_slack_ns,0.0225
dsc_eco_r1_1,synth_cells,87486
dsc_eco_r1_1,timed_endpoints,47775
dsc_eco_r1_1,wire_length_um,2.99827e+06
dsc_eco_r2_0,bench_cycles_per_voxel,1.1507
dsc_eco_r2_0,bench_cycles_per_voxel_7p5,1.1567
dsc_eco_r2_0,bench_envelope_cycles_per_voxel,1.0387
dsc_eco_r2_0,cell_area_um2,955692
dsc_eco_r2_0,core_area_um2,3.17838e+06
dsc_eco_r2_0,die_area_um2,3.23963e+06
dsc_eco_r2_0,excepted_endpoints,776
dsc_eco_r2_0,exceptions,17
dsc_eco_r2_0,hold_slack_ns,0.031898
dsc_eco_r2_0,max_delays_ns,30.3125
dsc_eco_r2_0,period_ns,7.8125
dsc_eco_r2_0,power_mw,77.5066
dsc_eco_r2_0,setup_slack_ns,0.214366
dsc_eco_r2_0,synth_cells,87635
dsc_eco_r2_0,timed_endpoints,47775
dsc_eco_r2_0,wire_length_um,2.70225e+06
dsc_r1_1,bench_cycles_per_voxel,1.1507
dsc_r1_1,bench_cycles_per_voxel_7p5,1.1567
dsc_r1_1,bench_envelope_cycles_per_voxel,1.0387
dsc_r1_1,cell_area_um2,1.0403e+06
dsc_r1_1,core_area_um2,3.17838e+06
dsc_r1_1,die_area_um2,3.23963e+06
dsc_r1_1,excepted_endpoints,510
dsc_r1_1,exceptions,17
dsc_r1_1,hold_slack_ns,0.041422
dsc_r1_1,max_delays_ns,57.8125
dsc_r1_1,period_ns,7.8125
dsc_r1_1,power_mw,103.435
dsc_r1_1,setup_slack_ns,0.277519
dsc_r1_1,synth_cells,87486
dsc_r1_1,timed_endpoints,31250
dsc_r1_1,wire_length_um,2.99823e+06
dsc_r2_0,bench_cycles_per_voxel,1.1507
dsc_r2_0,bench_cycles_per_voxel_7p5,1.1567
dsc_r2_0,bench_envelope_cycles_per_voxel,1.0387
dsc_r2_0,cell_area_um2,955592
dsc_r2_0,core_area_um2,3.17838e+06
dsc_r2_0,die_area_um2,3.23963e+06
dsc_r2_0,excepted_endpoints,510
dsc_r2_0,exceptions,17
dsc_r2_0,hold_slack_ns,0.03179
dsc_r2_0,max_delays_ns,22.8125
dsc_r2_0,period_ns,7.8125
dsc_r2_0,power_mw,77.5091
dsc_r2_0,setup_slack_ns,0.220574
dsc_r2_0,synth_cells,87635
dsc_r2_0,timed_endpoints,31250
dsc_r2_0,wire_length_um,2.70269e+06
