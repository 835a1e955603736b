name,figure,value
trc_chip,bench_retimed_msps,200.77
trc_chip,bench_virus_cycles,19700
trc_chip,bench_virus_load_start_ns,64323
trc_chip,bench_virus_retimed_msps,205.38
trc_chip,cell_area_um2,872608
trc_chip,core_area_um2,2.71465e+06
trc_chip,die_area_um2,5.4356e+06
trc_chip,excepted_endpoints,1348
trc_chip,exceptions,17
trc_chip,hold_slack_ns,0.060563
trc_chip,ir_drop_margin_mv,5.945
trc_chip,max_delays_ns,7.3
trc_chip,period_ns,7.3
trc_chip,power_mw,80.0524
trc_chip,setup_slack_ns,0.055016
trc_chip,synth_cells,29941
trc_chip,timed_endpoints,65500
trc_chip,wire_length_um,3.99892e+06
