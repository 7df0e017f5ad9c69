name,figure,value
molfetta_tdi,bench_cycles,25792
molfetta_tdi,bench_input_stall_cycles,0
molfetta_tdi,bench_reader_stall_ppm,0
molfetta_tdi,cell_area_um2,622379
molfetta_tdi,core_area_um2,5.75382e+06
molfetta_tdi,die_area_um2,5.86147e+06
molfetta_tdi,excepted_endpoints,262
molfetta_tdi,exceptions,15
molfetta_tdi,hold_slack_ns,0.024899
molfetta_tdi,max_delays_ns,42.568
molfetta_tdi,period_ns,12.152
molfetta_tdi,power_mw,125.402
molfetta_tdi,setup_slack_ns,-0.966864
molfetta_tdi,synth_cells,37119
molfetta_tdi,timed_endpoints,53309
molfetta_tdi,wire_length_um,5.80497e+06
