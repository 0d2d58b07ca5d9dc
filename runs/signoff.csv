name,figure,value
ruhr_det,bench_cycles,50435
ruhr_det,bench_rb_cycles,9612
ruhr_det,cell_area_um2,14061.3
ruhr_det,core_area_um2,40049.5
ruhr_det,die_area_um2,41990.4
ruhr_det,excepted_endpoints,112
ruhr_det,exceptions,8
ruhr_det,hold_slack_ns,0.009618
ruhr_det,max_delays_ns,1
ruhr_det,period_ns,1
ruhr_det,power_mw,108.773
ruhr_det,setup_slack_ns,0.043396
ruhr_det,synth_cells,71751
ruhr_det,timed_endpoints,83626
ruhr_det,wire_length_um,839661
ruhr_det-eco,bench_cycles,50435
ruhr_det-eco,bench_rb_cycles,9612
ruhr_det-eco,cell_area_um2,14177.8
ruhr_det-eco,core_area_um2,40049.5
ruhr_det-eco,die_area_um2,41990.4
ruhr_det-eco,excepted_endpoints,112
ruhr_det-eco,exceptions,8
ruhr_det-eco,hold_slack_ns,0.00945
ruhr_det-eco,max_delays_ns,1
ruhr_det-eco,period_ns,1
ruhr_det-eco,power_mw,108.817
ruhr_det-eco,setup_slack_ns,0.048765
ruhr_det-eco,synth_cells,71662
ruhr_det-eco,timed_endpoints,83626
ruhr_det-eco,wire_length_um,841299
