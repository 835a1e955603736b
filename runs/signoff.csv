name,figure,value
trc_chip,bench_retimed_msps,200.81
trc_chip,bench_virus_load_start_ns,11623
trc_chip,cell_area_um2,844796
trc_chip,core_area_um2,2.71465e+06
trc_chip,die_area_um2,5.4356e+06
trc_chip,excepted_endpoints,1232
trc_chip,exceptions,17
trc_chip,hold_slack_ns,-0.089765
trc_chip,ir_drop_margin_mv,22.0837
trc_chip,max_delays_ns,7.3
trc_chip,period_ns,7.3
trc_chip,power_mw,127.58
trc_chip,setup_slack_ns,-3.14547
trc_chip,synth_cells,42566
trc_chip,timed_endpoints,59611
trc_chip,wire_length_um,4.52411e+06
