name,figure,value
cdist,bench_ingress_to_flit_cycles,4
cdist,bench_readback_cycles_per_frame,16
cdist,bench_write_cycles_per_frame,16
cdist,cell_area_um2,6133.43
cdist,core_area_um2,12430.9
cdist,die_area_um2,12947.6
cdist,excepted_endpoints,304
cdist,exceptions,14
cdist,hold_slack_ns,0.014086
cdist,max_delays_ns,0.909
cdist,period_ns,0.909
cdist,power_mw,56.0857
cdist,setup_slack_ns,0.026504
cdist,synth_cells,27134
cdist,timed_endpoints,40270
cdist,wire_length_um,306834
cdist_1250,bench_ingress_to_flit_cycles,4
cdist_1250,bench_readback_cycles_per_frame,16
cdist_1250,bench_write_cycles_per_frame,16
cdist_1250,cell_area_um2,6163.9
cdist_1250,core_area_um2,12430.9
cdist_1250,die_area_um2,12947.6
cdist_1250,excepted_endpoints,304
cdist_1250,exceptions,14
cdist_1250,hold_slack_ns,0.014391
cdist_1250,max_delays_ns,0.8
cdist_1250,period_ns,0.8
cdist_1250,power_mw,58.6078
cdist_1250,setup_slack_ns,0.024599
cdist_1250,synth_cells,27215
cdist_1250,timed_endpoints,40270
cdist_1250,wire_length_um,319308
cdist_1250_eco,bench_ingress_to_flit_cycles,4
cdist_1250_eco,bench_readback_cycles_per_frame,16
cdist_1250_eco,bench_write_cycles_per_frame,16
cdist_1250_eco,cell_area_um2,6163.9
cdist_1250_eco,core_area_um2,12430.9
cdist_1250_eco,die_area_um2,12947.6
cdist_1250_eco,excepted_endpoints,320
cdist_1250_eco,exceptions,14
cdist_1250_eco,hold_slack_ns,0.014371
cdist_1250_eco,max_delays_ns,0.8
cdist_1250_eco,period_ns,0.8
cdist_1250_eco,power_mw,58.6251
cdist_1250_eco,setup_slack_ns,0.023166
cdist_1250_eco,synth_cells,27410
cdist_1250_eco,timed_endpoints,40278
cdist_1250_eco,wire_length_um,321492
cdist_1250_eco14,bench_ingress_to_flit_cycles,4
cdist_1250_eco14,bench_readback_cycles_per_frame,16
cdist_1250_eco14,bench_write_cycles_per_frame,16
cdist_1250_eco14,cell_area_um2,6163.9
cdist_1250_eco14,core_area_um2,12430.9
cdist_1250_eco14,die_area_um2,12947.6
cdist_1250_eco14,excepted_endpoints,328
cdist_1250_eco14,exceptions,14
cdist_1250_eco14,hold_slack_ns,0.014395
cdist_1250_eco14,max_delays_ns,0.8
cdist_1250_eco14,period_ns,0.8
cdist_1250_eco14,power_mw,58.5185
cdist_1250_eco14,setup_slack_ns,-0.084775
cdist_1250_eco14,synth_cells,27403
cdist_1250_eco14,timed_endpoints,40303
cdist_1250_eco14,wire_length_um,330458
cdist_1250_rev13,bench_ingress_to_flit_cycles,4
cdist_1250_rev13,bench_readback_cycles_per_frame,16
cdist_1250_rev13,bench_write_cycles_per_frame,16
cdist_1250_rev13,cell_area_um2,6143.34
cdist_1250_rev13,core_area_um2,12430.9
cdist_1250_rev13,die_area_um2,12947.6
cdist_1250_rev13,excepted_endpoints,320
cdist_1250_rev13,exceptions,14
cdist_1250_rev13,hold_slack_ns,0.014268
cdist_1250_rev13,max_delays_ns,0.8
cdist_1250_rev13,period_ns,0.8
cdist_1250_rev13,power_mw,58.6081
cdist_1250_rev13,setup_slack_ns,0.023709
cdist_1250_rev13,synth_cells,27410
cdist_1250_rev13,timed_endpoints,40286
cdist_1250_rev13,wire_length_um,324462
cdist_1250_rev14,bench_ingress_to_flit_cycles,4
cdist_1250_rev14,bench_readback_cycles_per_frame,16
cdist_1250_rev14,bench_readback_stream_cycles_per_beat,1
cdist_1250_rev14,bench_write_cycles_per_frame,16
cdist_1250_rev14,cell_area_um2,6298.91
cdist_1250_rev14,core_area_um2,12430.9
cdist_1250_rev14,die_area_um2,12947.6
cdist_1250_rev14,excepted_endpoints,344
cdist_1250_rev14,exceptions,14
cdist_1250_rev14,hold_slack_ns,0.012171
cdist_1250_rev14,max_delays_ns,0.8
cdist_1250_rev14,period_ns,0.8
cdist_1250_rev14,power_mw,55.4152
cdist_1250_rev14,setup_slack_ns,0.02507
cdist_1250_rev14,synth_cells,28228
cdist_1250_rev14,timed_endpoints,40239
cdist_1250_rev14,wire_length_um,331210
cdist_compact,bench_ingress_to_flit_cycles,4
cdist_compact,bench_readback_cycles_per_frame,16
cdist_compact,bench_readback_stream_cycles_per_beat,1
cdist_compact,bench_write_cycles_per_frame,16
cdist_compact,cell_area_um2,5262.55
cdist_compact,core_area_um2,10945.5
cdist_compact,die_area_um2,11430.7
cdist_compact,excepted_endpoints,344
cdist_compact,exceptions,14
cdist_compact,hold_slack_ns,0.013983
cdist_compact,max_delays_ns,0.909
cdist_compact,period_ns,0.909
cdist_compact,power_mw,52.2872
cdist_compact,setup_slack_ns,0.033385
cdist_compact,synth_cells,24367
cdist_compact,timed_endpoints,31839
cdist_compact,wire_length_um,255556
cdist_eco,bench_ingress_to_flit_cycles,4
cdist_eco,bench_readback_cycles_per_frame,16
cdist_eco,bench_write_cycles_per_frame,16
cdist_eco,cell_area_um2,6133.43
cdist_eco,core_area_um2,12430.9
cdist_eco,die_area_um2,12947.6
cdist_eco,excepted_endpoints,320
cdist_eco,exceptions,14
cdist_eco,hold_slack_ns,0.01367
cdist_eco,max_delays_ns,0.909
cdist_eco,period_ns,0.909
cdist_eco,power_mw,56.1034
cdist_eco,setup_slack_ns,0.0238
cdist_eco,synth_cells,27128
cdist_eco,timed_endpoints,40278
cdist_eco,wire_length_um,309041
cdist_eco14,bench_ingress_to_flit_cycles,4
cdist_eco14,bench_readback_cycles_per_frame,16
cdist_eco14,bench_write_cycles_per_frame,16
cdist_eco14,cell_area_um2,6133.43
cdist_eco14,core_area_um2,12430.9
cdist_eco14,die_area_um2,12947.6
cdist_eco14,excepted_endpoints,328
cdist_eco14,exceptions,14
cdist_eco14,hold_slack_ns,0.014314
cdist_eco14,max_delays_ns,0.909
cdist_eco14,period_ns,0.909
cdist_eco14,power_mw,56.0178
cdist_eco14,setup_slack_ns,0.020355
cdist_eco14,synth_cells,27297
cdist_eco14,timed_endpoints,40303
cdist_eco14,wire_length_um,317489
cdist_rev13,bench_ingress_to_flit_cycles,4
cdist_rev13,bench_readback_cycles_per_frame,16
cdist_rev13,bench_write_cycles_per_frame,16
cdist_rev13,cell_area_um2,6187.58
cdist_rev13,core_area_um2,12430.9
cdist_rev13,die_area_um2,12947.6
cdist_rev13,excepted_endpoints,320
cdist_rev13,exceptions,14
cdist_rev13,hold_slack_ns,0.010258
cdist_rev13,max_delays_ns,0.909
cdist_rev13,period_ns,0.909
cdist_rev13,power_mw,56.2622
cdist_rev13,setup_slack_ns,0.0242
cdist_rev13,synth_cells,27128
cdist_rev13,timed_endpoints,40286
cdist_rev13,wire_length_um,317482
cdist_rev14,bench_ingress_to_flit_cycles,4
cdist_rev14,bench_readback_cycles_per_frame,16
cdist_rev14,bench_readback_stream_cycles_per_beat,1
cdist_rev14,bench_write_cycles_per_frame,16
cdist_rev14,cell_area_um2,6328.57
cdist_rev14,core_area_um2,12430.9
cdist_rev14,die_area_um2,12947.6
cdist_rev14,excepted_endpoints,344
cdist_rev14,exceptions,14
cdist_rev14,hold_slack_ns,0.013805
cdist_rev14,max_delays_ns,0.909
cdist_rev14,period_ns,0.909
cdist_rev14,power_mw,52.9763
cdist_rev14,setup_slack_ns,0.026674
cdist_rev14,synth_cells,28017
cdist_rev14,timed_endpoints,40239
cdist_rev14,wire_length_um,299215
