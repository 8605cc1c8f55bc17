name,figure,value
paut_chip,bench_frame_cycles,4
paut_chip,bench_frame_latency_cycles,21
paut_chip,cell_area_um2,640608
paut_chip,core_area_um2,2.9318e+06
paut_chip,die_area_um2,6.5536e+06
paut_chip,excepted_endpoints,26228
paut_chip,exceptions,32
paut_chip,hold_slack_ns,0.075781
paut_chip,max_delays_ns,98.7
paut_chip,multicycles,3
paut_chip,period_ns,8.7
paut_chip,power_mw,55.8953
paut_chip,setup_slack_ns,1.15218
paut_chip,synth_cells,24889
paut_chip,timed_endpoints,76804
paut_chip,wire_length_um,2.24595e+06
