name,figure,value
cdist,bench_ingress_to_flit_cycles,4
cdist,bench_readback_cycles_per_frame,16
cdist,bench_write_cycles_per_frame,16
cdist,cell_area_um2,6257.53
cdist,core_area_um2,12430.9
cdist,die_area_um2,12947.6
cdist,excepted_endpoints,304
cdist,exceptions,14
cdist,hold_slack_ns,0.005846
cdist,max_delays_ns,0.909
cdist,period_ns,0.909
cdist,power_mw,55.6842
cdist,setup_slack_ns,0.095106
cdist,synth_cells,27134
cdist,timed_endpoints,40270
cdist,wire_length_um,313018
