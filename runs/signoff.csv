name,figure,value
paut_chip,bench_drain_header_cycles_max,12
paut_chip,bench_drain_header_cycles_min,4
paut_chip,bench_frame_cycles,4
paut_chip,bench_frame_latency_cycles,21
paut_chip,cell_area_um2,662131
paut_chip,core_area_um2,2.95795e+06
paut_chip,die_area_um2,6.5536e+06
paut_chip,excepted_endpoints,27716
paut_chip,exceptions,32
paut_chip,hold_slack_ns,0.031299
paut_chip,max_delays_ns,98.7
paut_chip,multicycles,3
paut_chip,period_ns,8.7
paut_chip,power_mw,80.6784
paut_chip,setup_slack_ns,0.814429
paut_chip,synth_cells,25373
paut_chip,timed_endpoints,79644
paut_chip,wire_length_um,2.32795e+06
paut_chip_eco,bench_drain_header_cycles_max,12
paut_chip_eco,bench_drain_header_cycles_min,4
paut_chip_eco,bench_frame_cycles,4
paut_chip_eco,bench_frame_latency_cycles,21
paut_chip_eco,cell_area_um2,653819
paut_chip_eco,core_area_um2,2.94486e+06
paut_chip_eco,die_area_um2,6.5536e+06
paut_chip_eco,excepted_endpoints,27320
paut_chip_eco,exceptions,32
paut_chip_eco,hold_slack_ns,0.058433
paut_chip_eco,max_delays_ns,98.7
paut_chip_eco,multicycles,3
paut_chip_eco,period_ns,8.7
paut_chip_eco,power_mw,71.5052
paut_chip_eco,setup_slack_ns,1.06365
paut_chip_eco,synth_cells,25248
paut_chip_eco,timed_endpoints,78202
paut_chip_eco,wire_length_um,2.29825e+06
paut_chip_metal,bench_drain_header_cycles_max,12
paut_chip_metal,bench_drain_header_cycles_min,4
paut_chip_metal,bench_frame_cycles,4
paut_chip_metal,bench_frame_latency_cycles,21
paut_chip_metal,cell_area_um2,675360
paut_chip_metal,core_area_um2,2.94486e+06
paut_chip_metal,die_area_um2,6.5536e+06
paut_chip_metal,excepted_endpoints,27320
paut_chip_metal,exceptions,32
paut_chip_metal,hold_slack_ns,0.058811
paut_chip_metal,max_delays_ns,98.7
paut_chip_metal,multicycles,3
paut_chip_metal,period_ns,8.7
paut_chip_metal,power_mw,71.5149
paut_chip_metal,setup_slack_ns,1.0637
paut_chip_metal,synth_cells,25263
paut_chip_metal,timed_endpoints,78202
paut_chip_metal,wire_length_um,2.31232e+06
paut_chip_spares,bench_drain_header_cycles_max,12
paut_chip_spares,bench_drain_header_cycles_min,4
paut_chip_spares,bench_frame_cycles,4
paut_chip_spares,bench_frame_latency_cycles,21
paut_chip_spares,cell_area_um2,675360
paut_chip_spares,core_area_um2,2.94486e+06
paut_chip_spares,die_area_um2,6.5536e+06
paut_chip_spares,excepted_endpoints,27320
paut_chip_spares,exceptions,32
paut_chip_spares,hold_slack_ns,0.058811
paut_chip_spares,max_delays_ns,98.7
paut_chip_spares,multicycles,3
paut_chip_spares,period_ns,8.7
paut_chip_spares,power_mw,71.5143
paut_chip_spares,setup_slack_ns,1.0637
paut_chip_spares,synth_cells,25248
paut_chip_spares,timed_endpoints,78202
paut_chip_spares,wire_length_um,2.3123e+06
