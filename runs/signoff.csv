name,figure,value
trc_chip,bench_retimed_msps,200.77
trc_chip,bench_virus_cycles,19700
trc_chip,bench_virus_load_start_ns,64323
trc_chip,bench_virus_retimed_msps,205.38
trc_chip,cell_area_um2,871300
trc_chip,core_area_um2,2.71465e+06
trc_chip,die_area_um2,5.4356e+06
trc_chip,excepted_endpoints,1348
trc_chip,exceptions,17
trc_chip,hold_slack_ns,0.05793
trc_chip,ir_drop_margin_mv,5.96125
trc_chip,max_delays_ns,7.3
trc_chip,period_ns,7.3
trc_chip,power_mw,80.0455
trc_chip,setup_slack_ns,0.086064
trc_chip,synth_cells,29941
trc_chip,timed_endpoints,65500
trc_chip,wire_length_um,4.00376e+06
