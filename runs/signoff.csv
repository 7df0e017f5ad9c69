name,figure,value
molfetta_tdi,bench_cycles,144895
molfetta_tdi,bench_input_stall_cycles,0
molfetta_tdi,bench_reader_stall_ppm,0
molfetta_tdi,cell_area_um2,628318
molfetta_tdi,core_area_um2,5.75382e+06
molfetta_tdi,die_area_um2,5.86147e+06
molfetta_tdi,excepted_endpoints,288
molfetta_tdi,exceptions,15
molfetta_tdi,hold_slack_ns,0.00206
molfetta_tdi,max_delays_ns,42.568
molfetta_tdi,period_ns,12.152
molfetta_tdi,power_mw,134.273
molfetta_tdi,setup_slack_ns,0.055168
molfetta_tdi,synth_cells,36554
molfetta_tdi,timed_endpoints,55303
molfetta_tdi,wire_length_um,5.24735e+06
